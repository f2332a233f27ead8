source flow/backend.tcl
open_backend_stage $backend/9_global.odb

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $backend/10_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
save_backend_stage 10_1_routed

# repair on the extracted wires
repair_extracted -extract_args "-ext_model_file $platform/rcx_patterns.rules" -design_args -case_ports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes

save_backend_stage 10_routed
