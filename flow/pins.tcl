source flow/common.tcl
open_stage $build/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set middle [expr {($core_lx + $core_ux) / 2.0}]
suppress_message PPL 70

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]
}

# writeback lanes
# each lane's 32 data bits and its mask bit stand together in the lane's share of the south
# edge, lane 0 at the west, two M5 tracks apart, so that each lane's compare sits over its
# pins. place_pin puts each on the nearest free track.
set lane_width [expr {($core_ux - $core_lx) / 32.0}]
set track 0.048
for {set lane 0} {$lane < 32} {incr lane} {
  set names {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend names [get_name [get_ports wb_data\[$bit\]]]
  }
  lappend names [get_name [get_ports wb_mask\[$lane\]]]
  set x [expr {$core_lx + ($lane + 0.5) * $lane_width - ([llength $names] - 1) * $track}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + 2 * $track}]
  }
}

# decode between the instruction buffer's pin edge and the east bank column
set decode_lx $core_lx
set decode_ux $core_ux
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] \
    $buffer_master { set decode_lx [expr {[$box xMax] / double($dbu) + $macro_halo}] } \
    $bank_master { if {[$box xMin] / double($dbu) > $middle} { set decode_ux [expr {min($decode_ux, [$box xMin] / double($dbu))}] } }
}
set_io_pin_constraint -pin_names [port_names dec_*] -region top:$decode_lx-$decode_ux

# writeback controls and vector dispatch south, scalar pipe east, the rest west
set_io_pin_constraint -pin_names [port_names {wb_valid wb_ready wb_warp* wb_reg* vec_*}] -region bottom:*
set_io_pin_constraint -pin_names [port_names sp_*] -region right:*
set_io_pin_constraint -pin_names [port_names {ahb_* core_clk core_rst_n fabric_clk fabric_rst_n test_clk test_mode scan_*}] -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 3_pins
