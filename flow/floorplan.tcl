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

# outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$area / $utilization}]

# the die is 3:2 and the core keeps core_margin inside it, so the die width solves
# (width - 2m) * (width / aspect - 2m) = core area
set m $core_margin
set a [expr {1.0 / $aspect_ratio}]
set b [expr {-2.0 * $m * (1.0 + $a)}]
set c [expr {4.0 * $m * $m - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# rows come in groups of eight (2.16 um), so that rows, M4 tracks and the macros' pins share
# one grid. the core width then keeps the utilization, and the side margins take up what the
# steps of the rows leave, so the die stays 3:2.
set row_height 0.27
set site_width 0.054
set rows [expr {8 * round(($die_width / $aspect_ratio - 2.0 * $m) / $row_height / 8.0)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {8 * round($core_area / $core_height / $site_width / 8.0)}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2.0 * $m}]
set side [expr {round(($aspect_ratio * $die_height - $core_width) / 2.0 * 1000.0) / 1000.0}]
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
