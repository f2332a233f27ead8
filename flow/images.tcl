source flow/common.tcl
set backend build/backend

foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    $bank_master.lef $buffer_master.lef] {
  read_lef $platform/lef/$lef
}
read_def $backend/11_final.def

# offscreen there is no window to take the area from, so name the die
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]

# routed layout, without the supply straps and fillers that would cover the wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -area $area -width 1500 $backend/11_final.png

# congestion map
# the global router's use of each gcell on the final placement, with the layer adjustment of
# the route stage
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1500 $backend/11_congestion.png
