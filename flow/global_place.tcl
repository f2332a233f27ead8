source flow/common.tcl
open_stage $build/5_scan.odb

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -density $place_density

# scan_en stands under case analysis, so it needs -case_ports to get a buffer tree
estimate_parasitics -placement
repair_design -case_ports

save_stage 6_global
write_verilog -remove_cells [list $tap_master] $build/6_global.v
