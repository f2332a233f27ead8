source flow/backend.tcl
open_backend_stage $backend/10_2_recovered.odb

# fill
# plain fillers only, since decap cells placed after routing can break spacing to the wires
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# router check
detailed_route -check_only -output_drc $backend/11_final_drc.rpt
set markers [regexp -all -line {^violation type:} [read [open $backend/11_final_drc.rpt]]]
puts "router violations: $markers"

save_backend_stage 11_final
write_def $backend/11_final.def
write_verilog -remove_cells [list $tap_master {*}$fillers] $backend/11_final.v

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes

report_cells
report_design_area
