source flow/backend.tcl
open_backend_stage $backend/10_routed.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes
report_cells

set block [ord::get_db_block]

# cells and net pins as routed
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[cell_state [$iterm getInst]]
  }]
}

set routed_cells [dict create]
foreach inst [$block getInsts] { dict set routed_cells [$inst getName] [cell_state $inst] }
set routed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set routed_nets [$net getName] [net_pins $net] }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# recovery margin
# paths with more than 20 ps of setup slack at the slow corner give the rest to power: 10 ps for
# the specification's floor and 10 ps for the rerouting of the changed nets and the difference
# between this extraction and sign-off's
set recovery_margin 20

# buffers that no limit needs
# a buffer with a single load, most often a hold buffer, goes where the setup slack at its input
# and its driver is at least twice the recovery margin and its hold slack less its own early
# delay is at least twice the hold margin. the doubled margins cover what the timer cannot see
# before the buffer is gone, the driver's larger load and a second buffer of the same path, and
# of two neighbours in a chain only one goes. buffers that drive several loads stay, since their
# driver would take on all those loads and break the slew limit, and so do those of ports,
# clocks and the scan enable tree.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || "CLOCK" in [list [$input getSigType] [$output getSigType]]} continue
  if {[llength [$input getBTerms]] || [llength [$output getBTerms]] || [llength [$output getITerms]] != 2} continue
  set chained 0
  foreach iterm [concat [$input getITerms] [$output getITerms]] {
    if {[dict exists $taken [[$iterm getInst] getName]]} { set chained 1 }
  }
  if {$chained} continue
  set buffer_input [get_pins [$inst getName]/A]
  set buffer_output [get_pins [$inst getName]/Y]
  set driver [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  # a buffer on an untimed path has no arrival and stays
  if {[catch {
    expr {max([get_property $buffer_output arrival_min_rise] - [get_property $buffer_input arrival_min_rise],
              [get_property $buffer_output arrival_min_fall] - [get_property $buffer_input arrival_min_fall])}
  } early_delay]} continue
  if {[get_property $buffer_input slack_max] < 2 * $recovery_margin || [get_property $driver slack_max] < 2 * $recovery_margin} continue
  if {[get_property $buffer_output slack_min] - $early_delay < 2 * $hold_margin} continue
  dict set taken [$inst getName] 1
}
if {[dict size $taken]} { remove_buffers [get_cells [dict keys $taken]] }
set removed [llength [lmap name [dict keys $taken] { if {[$block findInst $name] eq "NULL"} { set name } else continue }]]
puts "unneeded buffers: [dict size $taken] found, $removed removed"
repair_design -case_ports -slew_margin 10

# downsizing
# the recovery prices power by random inputs, which come closer to the functional workload's
# random data than the timer's default activity. it weighs setup alone and trades a delay cell
# for a faster buffer where that saves power, so cells that drive a path within twice the hold
# margin take back their masters after it.
set tight [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min] < 2 * $hold_margin} {
      dict set tight [$inst getName] [[$inst getMaster] getName]
      break
    }
  }
}
price_power_by_random_inputs
repair_timing -recover_power 100 -setup_margin $recovery_margin
price_power_by_default
set restored 0
dict for {name master} $tight {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    replace_cell [get_cells $name] $master
    incr restored
  }
}
puts "cells near the hold margin: [dict size $tight], $restored of them given back their masters"

# hold
# only ends under the hold margin are repaired, since the padding of ends that meet it narrowly
# would add more buffers than the recovery removed
repair_hold [missed_hold_only]

# legalizing
# cells that kept their master and place are locked, so that only resized and new cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} continue
  if {[dict get $routed_cells $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# rerouting
# every net whose pins changed master, place or net loses its wires and is routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $routed_nets $name] && [dict get $routed_nets $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "nets rerouted: $rerouted"
global_route -end_incremental
detailed_route -output_drc $backend/10_2_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# repair on the extracted wires
# the new wires of the changed nets can take more than the margin from hold at a few ends, so
# ends under the hold margin and paths under the specification's 10 ps of setup are repaired
# once more on the routed layout
set setup_floor 10
unset_dont_use $hold_cells
repair_extracted -setup_margin $setup_floor -hold_margin $hold_margin -hold_args [missed_hold_only] \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" -design_args -case_ports
set_dont_use $hold_cells
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes
report_cells

# margins
# the stage fails where a scene misses the setup floor or the hold margin, or a limit breaks, so
# that a recovery which spent too much never reaches fill
set failures 0
foreach mode $modes {
  foreach corner {slow fast} {
    set scene [scene_name $mode $corner]
    foreach {check side floor} [list setup max $setup_floor hold min $hold_margin] {
      set slack ""
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        if {$slack eq "" || [get_property $path slack] < $slack} { set slack [get_property $path slack] }
      }
      if {$slack eq ""} {
        puts "margin $mode $corner $check: FAIL, no path timed"
        incr failures
      } elseif {$slack < $floor} {
        puts [format "margin %s %s %s: FAIL, %.1f ps under %s ps" $mode $corner $check $slack $floor]
        incr failures
      }
    }
  }
}
foreach limit {slew capacitance fanout} {
  set count [sta::max_${limit}_violation_count]
  if {$count} {
    puts "limit $limit: FAIL, $count pins over"
    incr failures
  }
}
if {$failures} {
  puts "recovery: FAIL, $failures margins or limits missed"
  exit 1
}
puts "recovery: setup at least $setup_floor ps and hold at least $hold_margin ps in every scene, limits met"

save_backend_stage 10_2_recovered
