source flow/backend.tcl
set eco build/eco/layout
open_backend_stage $eco/3_repaired.odb

# fill and supplies, as the release's last stage
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# router check
detailed_route -check_only -output_drc $eco/4_final_drc.rpt
set markers [regexp -all -line {^violation type:} [read [open $eco/4_final_drc.rpt]]]
puts "router violations: $markers"

write_db $eco/4_final.odb
write_def $eco/4_final.def
write_verilog -remove_cells [list $tap_master {*}$fillers] $eco/4_final.v

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes

report_cells
report_design_area
