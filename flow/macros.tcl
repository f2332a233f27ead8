source flow/common.tcl
open_stage $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# macros stand on a 0.432 um grid from the core's corner, where sites and M3 and M5 tracks meet
proc on_grid {x} { expr {$::core_lx + 0.432 * floor(($x - $::core_lx) / 0.432 + 1e-6)} }

# affine register file
# two columns of four banks stand flush with the north edge, a side channel in from the west
# and east edges, with their pin edges toward the logic between them, so the west column is
# mirrored. the channels leave rows wide enough for taps.
set banks [instances_of $bank_master]
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set west_x [on_grid [expr {$core_lx + $side_channel}]]
set east_x [on_grid [expr {$core_ux - $side_channel - $bank_width}]]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$core_uy - (4 - $row) * $bank_height - (3 - $row) * $bank_gap}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}

# instruction buffer
# it stands flush with the north edge just west of the middle, mirrored so that its pin
# edge faces east, toward the issue window and the decode input register.
set buffer [lindex [instances_of $buffer_master] 0]
set buffer_cell [[ord::get_db] findMaster $buffer_master]
set buffer_width [expr {[$buffer_cell getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_cell getHeight] / double($dbu)}]
set middle [expr {($core_lx + $core_ux) / 2.0}]
place_macro -macro_name $buffer -location [list [on_grid [expr {$middle - $buffer_width}]] [expr {$core_uy - $buffer_height}]] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}

# halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_macros
