source flow/backend.tcl
open_backend_stage $backend/8_cts.odb

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -guide_file $backend/9_global.guide -congestion_report_file $backend/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes

# repair on the global routes
global_route -start_incremental
repair_design -case_ports -slew_margin 10
# setup repair aims at 30 ps, the recovery stage's 20 ps and 10 ps for detailed routing. with no
# margin it gave the slack back to LVT cells and left the worst paths at about +18 ps.
repair_timing -setup -setup_margin 30
repair_hold
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes
report_cells
report_wire_length -global_route -summary

# antennas
# the kit's technology LEF has no antenna rules, so this check finds nothing to repair
puts "antenna violations: [check_antennas]"

save_backend_stage 9_global
