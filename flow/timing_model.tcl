source flow/backend.tcl

# timing model tables of one corner, measured on the routed block with the timer that reads the
# model back; flow/timing_model.py turns them into the Liberty view
set corner $::env(MODEL_CORNER)
set tables $::env(MODEL_TABLES)
foreach file [dict get $corner_libraries $corner] { read_liberty $file }
read_db $backend/11_final.odb

# the budget's driving cell stands for the shader core's drivers, which the chip's own timing
# adds; left in, it would be counted into every input arc
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/func.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# index points in ps and fF; 5 fF is the budgets' load, and the small slews that the chip's
# drivers give lie close together. a measurement of the interpolation error gives points of its
# own, midway between these.
set slews {0 5 10 20 40 80 160 320}
set loads {0 1 2.5 5 10 20 40 80}
if {[info exists ::env(MODEL_SLEWS)]} {
  set slews $::env(MODEL_SLEWS)
  set loads $::env(MODEL_LOADS)
}

set output [open $tables.new w]
# the corner's buffer library gives the model its operating point
puts $output "corner $corner library [lsearch -inline [dict get $corner_libraries $corner] *INVBUF_LVT*]"
puts $output "index slew $slews"
puts $output "index load $loads"
set block [ord::get_db_block]
set die [$block getDieArea]
puts $output "area [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]"

# the chip's timing derates the model's delay arcs by the constraints' own derate again, so
# those arcs are written divided by it
write_sdc -digits 6 $tables.sdc
set derates {}
foreach line [split [read [set file [open $tables.sdc]]] \n] {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} { dict set derates $side $value }
}
close $file
file delete $tables.sdc
if {[dict size $derates] != 2} { error "no derate for every cell and net in the constraints" }
puts $output "derate [dict get $derates early] [dict get $derates late]"

# clocks
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [get_property $clock sources]]
  lappend clocks $name
  lappend clock_ports $port
  dict set period $name [get_property $clock period]
  puts $output "clock $name port $port period [dict get $period $name]"
}

# pin capacitance of each port, the smallest and largest total of its net, wire included; the
# timer takes the smallest for early and the largest for late delays of the chip's driver
proc net_capacitance {name} {
  with_output_to_variable text { report_net -digits 4 $name }
  if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "no capacitance for net $name"
  }
  list $low [expr {$high eq "" ? $low : $high}]
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  puts $output "port $name input capacitance [net_capacitance $name]"
  if {$name ni $clock_ports} { lappend data_inputs $name }
}
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $output "port $name output capacitance [net_capacitance $name]"
  lappend outputs $name
}

# shortest period of each clock: its period less the worst setup slack of the block's own
# paths, memories included, uncertainty included
foreach clock $clocks {
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    if {[string match */* [get_full_name [get_property $path startpoint]]]} {
      puts $output "period $clock [expr {[dict get $period $clock] - [get_property $path slack]}]"
      break
    }
  }
}

# clocks that capture each data input, and the clock that launches each output
foreach name $data_inputs {
  set related {}
  foreach clock $clocks {
    if {[llength [find_timing_paths -from [get_ports $name] -to [get_clocks $clock] -path_delay max -group_path_count 1]]} {
      lappend related $clock
    }
  }
  dict set captured $name $related
}
foreach name $outputs {
  set path [lindex [find_timing_paths -from [all_registers -clock_pins] -to [get_ports $name] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} continue
  dict set launched $name [get_name [get_property $path startpoint_clock]]
}

# the inputs under a bound that leaves out the clock latency (scan inputs and resets) get the
# plain relation to each clock that captures them; the bounds stay in the integration notes
set bounded [lsearch -all -inline -regexp $data_inputs {^(scan_in\[|core_rst_n$|fabric_rst_n$)}]
set plain {}
foreach name $data_inputs {
  if {$name in $bounded} continue
  set related [dict get $captured $name]
  if {[llength $related] > 1} {
    error "input $name is captured by [join $related {, }]"
  }
  if {[llength $related]} { lappend plain $name }
}

# the data at the port at 0 ps and the clock edge at the clock port at 0 ps, without
# uncertainty, so that a setup constraint is the period less the setup slack and a hold
# constraint the negated hold slack
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
unset_input_delay [get_ports $data_inputs]
foreach name $plain {
  set_input_delay -clock [dict get $captured $name] 0 [get_ports $name]
}

# plain inputs at each clock slew and data slew
for {set clock_index 0} {$clock_index < [llength $slews]} {incr clock_index} {
  set_input_transition [lindex $slews $clock_index] [get_ports $clock_ports]
  for {set data_index 0} {$data_index < [llength $slews]} {incr data_index} {
    set_input_transition [lindex $slews $data_index] [get_ports $data_inputs]
    foreach name $plain {
      set port [get_ports $name]
      set clock [dict get $captured $name]
      lassign [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} { get_property $port $property }] \
        setup_rise setup_fall hold_rise hold_fall
      if {$setup_rise ne "INF" && $setup_fall ne "INF"} {
        puts $output "constraint $name $clock setup $clock_index $data_index [expr {[dict get $period $clock] - $setup_rise}] [expr {[dict get $period $clock] - $setup_fall}]"
      }
      if {$hold_rise ne "INF" && $hold_fall ne "INF"} {
        puts $output "constraint $name $clock hold $clock_index $data_index [expr {-$hold_rise}] [expr {-$hold_fall}]"
      }
    }
  }
}
set_input_transition 0 [get_ports $data_inputs]

# outputs at each clock slew and load; the bounded inputs start paths of their own, so their
# timing is off meanwhile, and no other input reaches an output
set_disable_timing [get_ports $bounded]
for {set clock_index 0} {$clock_index < [llength $slews]} {incr clock_index} {
  set_input_transition [lindex $slews $clock_index] [get_ports $clock_ports]
  for {set load_index 0} {$load_index < [llength $loads]} {incr load_index} {
    set_load -pin_load [lindex $loads $load_index] [get_ports $outputs]
    foreach name [dict keys $launched] {
      set port [get_ports $name]
      set values [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        get_property $port $property
      }]
      puts $output "edge $name [dict get $launched $name] $clock_index $load_index $values"
    }
  }
}
set_load -pin_load 0 [get_ports $outputs]
unset_disable_timing [get_ports $bounded]

# clock tree paths and pulse widths at each clock slew
for {set clock_index 0} {$clock_index < [llength $slews]} {incr clock_index} {
  set_input_transition [lindex $slews $clock_index] [get_ports $clock_ports]
  foreach clock $clocks {
    # sinks that this clock alone reaches; the fall edge comes half a period after the rise
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[lmap object [get_property $pin clocks] { get_name $object }] eq [list $clock]} { lappend sinks $pin }
    }
    if {![llength $sinks]} continue
    set half [expr {[dict get $period $clock] / 2.0}]
    set extremes [list \
      [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin arrival_max_rise }]] \
      [expr {[tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin arrival_max_fall }]] - $half}] \
      [tcl::mathfunc::min {*}[lmap pin $sinks { get_property $pin arrival_min_rise }]] \
      [expr {[tcl::mathfunc::min {*}[lmap pin $sinks { get_property $pin arrival_min_fall }]] - $half}]]
    puts $output "tree $clock $clock_index $extremes"
  }
  with_output_to_variable report { report_check_types -min_pulse_width -verbose -max_count 100000 -digits 3 }
  # the worst pulse width check of each clock and level, referred to the clock port
  set worst [dict create]
  set pulse_clock ""
  foreach line [split $report \n] {
    if {$pulse_clock eq "" && [regexp {clock (\S+) \((rise|fall) edge\)} $line -> name]} {
      set pulse_clock $name
    } elseif {[regexp {required pulse width \((high|low)\)} $line -> level]} {
      set sense $level
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      set key "$pulse_clock $sense"
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
      set pulse_clock ""
    }
  }
  dict for {key slack} $worst {
    lassign $key clock sense
    puts $output "pulse $clock $sense $clock_index [expr {[dict get $period $clock] / 2.0 - $slack}]"
  }
}
set_input_transition 0 [get_ports $clock_ports]

# bounded inputs: the plain relation to each clock whose registers they reach at a data pin,
# setup always and hold where no exception cuts it; paths to outputs and to asynchronous pins
# have no arc here, as for the other inputs
proc register_slack {edge name clock pins side} {
  set slacks {}
  foreach path [find_timing_paths -${edge}_from [get_ports $name] -to $pins -path_delay $side -group_path_count 1] {
    if {[get_name [get_property $path endpoint_clock]] eq $clock} { lappend slacks [get_property $path slack] }
  }
  expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}
}
unset_path_exceptions -setup -from [get_ports $bounded]
foreach clock $clocks {
  set pins [all_registers -data_pins -clock [get_clocks $clock]]
  set_input_delay -clock $clock 0 [get_ports $bounded]
  for {set clock_index 0} {$clock_index < [llength $slews]} {incr clock_index} {
    set_input_transition [lindex $slews $clock_index] [get_ports $clock_ports]
    for {set data_index 0} {$data_index < [llength $slews]} {incr data_index} {
      set_input_transition [lindex $slews $data_index] [get_ports $bounded]
      foreach name $bounded {
        foreach check {setup hold} side {max min} {
          set slacks [lmap edge {rise fall} { register_slack $edge $name $clock $pins $side }]
          if {"" in $slacks} continue
          lassign $slacks rise fall
          if {$check eq "setup"} {
            puts $output "constraint $name $clock setup $clock_index $data_index [expr {[dict get $period $clock] - $rise}] [expr {[dict get $period $clock] - $fall}]"
          } else {
            puts $output "constraint $name $clock hold $clock_index $data_index [expr {-$rise}] [expr {-$fall}]"
          }
        }
      }
    }
  }
  unset_input_delay [get_ports $bounded]
}
set_input_transition 0 [get_ports [concat $clock_ports $bounded]]

# combinational paths from the bounded inputs to outputs, at each input slew and load, with the
# sense of each
unset_path_exceptions -from [get_ports $bounded]
set through {}
foreach name $bounded {
  set_input_delay -clock [lindex $clocks 0] 0 [get_ports $name]
  foreach path [find_timing_paths -from [get_ports $name] -to [get_ports $outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend through [list $name [get_full_name [get_property $path endpoint]]]
  }
  unset_input_delay [get_ports $name]
}
foreach pair $through {
  lassign $pair name target
  set_input_delay -clock [dict get $launched $target] 0 [get_ports $name]
  set senses {}
  foreach start {rise fall} {
    foreach end {rise fall} {
      if {[llength [find_timing_paths -${start}_from [get_ports $name] -${end}_to [get_ports $target] -path_delay max -group_path_count 1]]} {
        lappend senses $start$end
      }
    }
  }
  puts $output "sense $name $target $senses"
  for {set data_index 0} {$data_index < [llength $slews]} {incr data_index} {
    set_input_transition [lindex $slews $data_index] [get_ports $name]
    for {set load_index 0} {$load_index < [llength $loads]} {incr load_index} {
      set_load -pin_load [lindex $loads $load_index] [get_ports $target]
      set values {}
      foreach side {max min} {
        foreach edge {rise fall} {
          set path [lindex [find_timing_paths -from [get_ports $name] -${edge}_to [get_ports $target] -path_delay $side -group_path_count 1] 0]
          if {$path eq ""} { error "no $side $edge path from $name to $target" }
          lappend values [get_property $path arrival]
        }
      }
      # the output buffer drives the port on every path, so the port's slew serves
      foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend values [get_property [get_ports $target] $property]
      }
      puts $output "through $name $target $data_index $load_index $values"
    }
  }
  set_load -pin_load 0 [get_ports $target]
  set_input_transition 0 [get_ports $name]
  unset_input_delay [get_ports $name]
}

close $output
file rename -force $tables.new $tables
