source flow/backend.tcl
open_backend_stage $backend/11_final.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set report [open $backend/clock_report.txt w]
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
}

# clock network
# every pin from the clock ports through buffers, inverters, clock gates and the roots' muxes
# down to the clock pins of registers and memories, and the group of each register
set clock_cells {BUF* INV* CKINV* ICG* AO22*}
# the database escapes the brackets of bus registers and the timer does not, so names are
# compared without escapes
proc unescaped {name} {
  string map {\\ {}} $name
}
set network_pins {}
set register_group [dict create]
set roots [lsort -dictionary [lmap cell [get_cells u_clock_test.u_core_root_*.u_mux_cell] {get_full_name $cell}]]
lappend roots u_clock_test.u_fabric_root.u_mux_cell
set nets [lmap port {core_clk fabric_clk test_clk} {[$block findBTerm $port] getNet}]
set seen [dict create]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend network_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} continue
    set pass 0
    foreach pattern $clock_cells { if {[string match $pattern $master]} { set pass 1 } }
    if {!$pass || [[$iterm getMTerm] getName] in {ENA SE A2 B2}} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend network_pins "[$inst getName]/[[$output getMTerm] getName]"
        lappend nets [$output getNet]
      }
    }
  }
}
foreach root $roots group {0 1 2 3 fabric} {
  set nets [list [[[$block findInst $root] findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict set register_group [unescaped "[$inst getName]/[[$iterm getMTerm] getName]"] $group
      } elseif {[$inst findITerm Y] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}
set register_pins [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
set timed_registers [dict create]
foreach pin $register_pins { dict set timed_registers [unescaped $pin] 1 }
say "clock network: [llength [lsort -unique $network_pins]] pins, [llength $register_pins] register clock pins"

# insertion delay and skew
# a register's latency is the midpoint of its early and late arrival, less the clock edge, as
# the port budgets count it
proc rise_edge {clock} {
  sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
}

foreach mode $modes {
  set_mode $mode
  foreach corner {slow fast} {
    set scene [scene_name $mode $corner]
    set latencies [dict create]
    foreach pin $register_pins {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict lappend latencies $clock [list $pin [expr {($early + $late) / 2.0}]]
      }
    }
    foreach clock [lsort [dict keys $latencies]] {
      set edge [rise_edge $clock]
      set values [lmap entry [dict get $latencies $clock] {expr {[lindex $entry 1] - $edge}}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      with_output_to_variable text {report_clock_skew -scenes $scene -clocks $clock}
      set skew [expr {[regexp {([-0-9.]+) setup skew} $text -> value] ? $value : "none"}]
      say [format "insertion %s %s %s: %d registers, %.1f to %.1f ps, mean %.1f, spread %.1f; skew between linked registers %s ps" \
        $mode $corner $clock [llength $values] $low $high $mean [expr {$high - $low}] $skew]
    }

    # skew between groups
    # the groups share the port budgets in functional mode and capture, so their mean
    # arrivals must lie within the window that sign-off allows port registers, 5% of the port
    # clock's period. in shift the groups take edges 2.5 ns apart by design and have no path
    # between them, so their offsets are only reported.
    set means {}
    set counts {}
    foreach group {0 1 2 3} {
      set clock [expr {$mode eq "func" ? "core_clk" : "group_clk$group"}]
      if {![dict exists $latencies $clock]} {
        lappend means "-"
        lappend counts 0
        continue
      }
      set edge [rise_edge $clock]
      set values {}
      foreach entry [dict get $latencies $clock] {
        lassign $entry pin latency
        set name [unescaped $pin]
        if {[dict exists $register_group $name] && [dict get $register_group $name] eq $group} { lappend values [expr {$latency - $edge}] }
      }
      lappend means [expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}]
      lappend counts [llength $values]
    }
    # every timed register of a group counts, so a name that fails to match shows as a short group
    set grouped 0
    dict for {name group} $register_group {
      if {$group in {0 1 2 3} && [dict exists $timed_registers $name]} { incr grouped }
    }
    set known [lsearch -all -inline -not $means "-"]
    set spread [expr {[llength $known] > 1 ? [tcl::mathfunc::max {*}$known] - [tcl::mathfunc::min {*}$known] : 0.0}]
    set port_clock [expr {$mode eq "func" ? "core_clk" : "test_clk"}]
    set window [expr {0.05 * [get_property [get_clocks $port_clock] period]}]
    set line [format "groups %s %s: mean latency %s ps over %s registers, spread %.1f ps" $mode $corner [join $means " "] [join $counts " "] $spread]
    if {$mode eq "shift"} {
      say "$line, reported only"
    } elseif {[llength $known] < 4} {
      say "$line, FAIL: a group has no registers"
      incr failures
    } elseif {[tcl::mathop::+ {*}$counts] != $grouped} {
      say "$line, FAIL: $grouped registers lie in the groups' trees"
      incr failures
    } elseif {$spread > $window} {
      say [format "%s, FAIL: over %.1f ps" $line $window]
      incr failures
    } else {
      say [format "%s, pass within %.1f ps" $line $window]
    }
  }
}

# clock slew
# where the constraints limit the slew on clock paths, every pin of the network is held to it
# in each mode at both corners
foreach mode $modes {
  set limit ""
  foreach file [list constraints/common.sdc constraints/$mode.sdc] {
    foreach line [split [read [open $file]] \n] {
      if {[regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)(\s|$)} $line -> value]} { set limit $value }
    }
  }
  foreach corner {slow fast} {
    set scene [scene_name $mode $corner]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [lsort -unique $network_pins] {
      with_output_to_variable text {report_slews -scenes $scene [get_pins $pin]}
      foreach {- slew} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $pin
        }
        if {$limit ne "" && $slew > $limit} { incr over }
      }
    }
    set line [format "slew %s %s: largest %.1f ps at %s" $mode $corner $worst $worst_pin]
    if {$limit eq ""} {
      say "$line, no clock-path limit in the constraints"
    } elseif {$over} {
      say "$line, FAIL: $over pin edges over $limit ps"
      incr failures
    } else {
      say "$line, pass within $limit ps"
    }
  }
}

# scan enable tree
# capture times scan_en from its port through its tree to every scan enable and memory enable,
# within one test_clk period. the spread of its arrivals and its worst slack are reported for
# the run records.
set scan_enable_pins {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend scan_enable_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set_mode capture
foreach corner {slow fast} {
  set scene [scene_name capture $corner]
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_ports scan_en]}
  if {![regexp {\(test_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> port_early port_late]} {
    say "scan enable capture $corner: FAIL, no arrival at the scan_en port"
    incr failures
    continue
  }
  set low ""
  set high ""
  foreach pin $scan_enable_pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    foreach {- early late} [regexp -all -inline {\(test_clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
      if {$low eq "" || $early - $port_early < $low} { set low [expr {$early - $port_early}] }
      if {$high eq "" || $late - $port_late > $high} { set high [expr {$late - $port_late}] }
    }
  }
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $side -scenes $scene -group_path_count 1] 0]
    lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  if {$low eq ""} {
    say "scan enable capture $corner: FAIL, no arrival at its [llength $scan_enable_pins] enable pins"
    incr failures
    continue
  }
  say [format "scan enable capture %s: %d enable pins, tree delay %.1f to %.1f ps, worst setup slack %s ps, hold %s ps" \
    $corner [llength $scan_enable_pins] $low $high {*}$slacks]
}

close $report
exit [expr {$failures > 0}]
