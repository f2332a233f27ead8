source flow/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$buffer_master.lef
read_libraries
read_verilog $build/synth.v
link_design $top
read_sdc constraints/func.sdc

# cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The outline is the one frozen with the RTL (171.72 by 114.48 um), sized then at 56% for
# 10,348 um2 of cells and macros, so a later netlist moves the utilization and not the die.
# Rows come in groups of eight (2.16 um), so that rows, M4 tracks and the macros' pins share
# one grid, and the side margins keep the die at 3:2.
set row_height 0.27
set site_width 0.054
set rows 408
set sites 3104
set m $core_margin
set side 2.052
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2.0 * $m}]
initialize_floorplan -rows $rows -sites $sites -core_space [list $m $m $side $side] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_routing_tracks

set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $build/1_floorplan.txt w]
puts $report [format "cells_and_macros_um2 %.2f" $area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" [expr {$core_width + 2.0 * $side}] $die_height]
close $report

save_stage 1_floorplan
