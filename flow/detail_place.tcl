source flow/common.tcl
open_stage $build/6_2_stitched.odb

detailed_placement
improve_placement
check_placement -verbose

save_stage 7_placed
write_def $build/7_placed.def
write_verilog -remove_cells [list $tap_master] $build/7_placed.v
