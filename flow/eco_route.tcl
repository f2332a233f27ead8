source flow/common.tcl
source flow/eco_common.tcl

# a scratch session on the layout with every net but the changed ones held as special wires
read_kit_views
read_def $::env(ECO_HELD)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
write_def $::env(ECO_ROUTED)
