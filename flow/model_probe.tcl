source flow/backend.tcl

# the timing model's hold arcs at the data inputs against the timer's own hold constraint for
# the same inputs, at zero input and clock slew, under one change of the session at a time
set port $::env(PROBE_PORT)
set setting $::env(PROBE_SETTING)
set corner $::env(PROBE_CORNER)
foreach file [dict get $corner_libraries $corner] { read_liberty $file }
read_db $backend/11_final.odb

# the registers at the end of the worst hold paths from the AHB transfer inputs, and the gate
# in front of the error response register
set registers [get_pins {u_control.u_ahb_slave.request$_SDFFE_PP0P_/D u_control.u_ahb_slave.ready_out$_SDFFE_PP1P_/D}]
set error_register [get_cells {u_control.u_ahb_slave.error_out$_SDFFE_PP0P_}]
set error_gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $error_register -filter "name == D"]] -filter "direction == output"]]
set error_gate_master [get_property $error_gate ref_name]

# changes of the netlist come before the constraints and parasitics, as in an ECO
switch $setting {
  error_register_x4 { replace_cell $error_register SDFHx4_ASAP7_75t_L }
  error_gate_x2 { replace_cell $error_gate [string map {x1_ x2_} $error_gate_master] }
  error_gate_slvt { replace_cell $error_gate [string map {_L _SL} $error_gate_master] }
}

set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/func.sdc
if {$setting ne "no_parasitics"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

switch $setting {
  base {}
  no_parasitics {}
  error_register_x4 {}
  error_gate_x2 {}
  error_gate_slvt {}
  no_derate {
    set_timing_derate -early -cell_delay -net_delay 1.0
    set_timing_derate -late -cell_delay -net_delay 1.0
  }
  no_uncertainty { set_clock_uncertainty -hold 0 [all_clocks] }
  no_scan_en_case { unset_case_analysis [get_ports scan_en] }
  plain_input_delay {
    set_input_delay -clock fabric_clk -max 1100 [get_ports $port]
    set_input_delay -clock fabric_clk -min 0 [get_ports $port]
  }
  false_path_to_registers { set_false_path -hold -to $registers }
  disabled_register_inputs { set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $registers] -filter "direction == output"]] }
  default { error "unknown setting $setting" }
}
puts "probe $setting $corner: gate before the error register $error_gate_master, now [get_property $error_gate ref_name]"

set model build/model_probe/${setting}_${corner}_$port.lib
file mkdir build/model_probe
write_timing_model -library_name probe -cell_name solofra_isu $model
set text [read [open $model]]

# the data inputs; the clocks, resets and test inputs are left out
if {$port eq "all"} {
  set ports {}
  foreach object [all_inputs] {
    set name [get_full_name $object]
    if {[regexp {^(core_clk|fabric_clk|test_clk|core_rst_n|fabric_rst_n|test_mode|scan_en|scan_sync|scan_in.*)$} $name]} continue
    lappend ports $name
  }
} else {
  set ports [list $port]
}

# the timer's hold constraint is the negated slack with no uncertainty and the data at 0 ps
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition 0 [all_inputs]
set pattern {_constraint\([a-z_0-9]+\) \{\s*values\("([-0-9.]+)}
set compared 0
set unconstrained 0
set largest 0.0
foreach name [lsort -dictionary $ports] {
  set clock core_clk
  if {[string match ahb_* $name]} { set clock fabric_clk }
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} { error "no pin $name in $model" }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set section [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set_input_delay -clock $clock 0 [get_ports $name]
  foreach edge {rise fall} {
    set found_arc [regexp ${edge}$pattern [string range $section [string first hold_rising $section] end] -> written]
    if {[string first hold_rising $section] < 0} { set found_arc 0 }
    set path [find_timing_paths -${edge}_from [get_ports $name] -path_delay min -group_path_count 1]
    incr compared
    # an input that reaches no register has neither an arc nor a path
    if {!$found_arc && ![llength $path]} {
      incr unconstrained
      continue
    }
    if {!$found_arc || ![llength $path]} {
      puts "probe $setting $corner $name $edge: arc in the model $found_arc, path in the timer [llength $path]"
      set largest inf
      continue
    }
    set timed [expr {-[get_property $path slack]}]
    set gap [expr {$written - $timed}]
    set largest [expr {max($largest, abs($gap))}]
    if {[llength $ports] == 1 || abs($gap) > 0.05} {
      puts [format "probe %-18s %s %-14s %s model %7.2f timer %7.2f model minus timer %+6.2f ps, end %s" $setting $corner $name $edge \
        $written $timed $gap [get_full_name [get_property $path endpoint]]]
    }
    if {[llength $ports] == 1} {
      set path [find_timing_paths -${edge}_from [get_ports $name] -to $error_register -path_delay min -group_path_count 1]
      if {[llength $path]} {
        puts [format "probe %-18s %s %-14s %s timer at the error register %7.2f" $setting $corner $name $edge [expr {-[get_property $path slack]}]]
      }
    }
  }
}
puts [format "probe %-18s %s compared %d arcs (%d with neither arc nor path), largest difference %s ps" $setting $corner $compared $unconstrained [format %.2f $largest]]
