source flow/backend.tcl

set corner $::env(TIMING_CORNER)
set views $::env(TIMING_VIEWS)

# the block from the netlist and parasitics of the views, or its timing model alone in a shell
# with the same ports
if {$::env(TIMING_DESIGN) eq "model"} {
  read_liberty $views/solofra_isu_$corner.lib
  # the library of the constraints' driving cell
  foreach file [dict get $corner_libraries $corner] {
    if {[string match *INVBUF_LVT* $file]} { read_liberty $file }
  }
  read_verilog $views/check/boundary.v
  link_design solofra_isu_boundary
} else {
  foreach file [dict get $corner_libraries $corner] { read_liberty $file }
  read_verilog $views/solofra_isu.v
  link_design solofra_isu
  read_spef $views/solofra_isu.spef
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_CONSTRAINTS)

# worst slack, then the worst slack through every port, in ps
set output [open $::env(TIMING_OUTPUT) w]
puts $output [format "worst setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
foreach port [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]] {
  set object [get_ports $port]
  set line "port $port [get_property $object direction] setup [get_property $object slack_max] hold [get_property $object slack_min]"
  if {$::env(TIMING_DESIGN) eq "model"} {
    append line " capacitance [get_property [get_lib_pins solofra_isu/$port] capacitance]"
  }
  puts $output $line
}

# delay of the driving cell for each fF on a port, from a step of 10 fF on one port
if {$::env(TIMING_DESIGN) eq "model"} {
  set pin [get_pins block/dec_valid]
  set before [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  set_load -pin_load 10 [get_ports dec_valid]
  set after [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  set slope [expr {max([lindex $after 0] - [lindex $before 0], [lindex $after 1] - [lindex $before 1]) / 10.0}]
  puts $output [format "driver slope %.4f" $slope]
}
close $output
