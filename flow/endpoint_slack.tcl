source flow/backend.tcl
set_thread_count 4

# stage and output
# SLACK_STAGE is placed (ideal clocks), trees (propagated clocks) or global (propagated
# clocks on the parasitics of global routes)
set layout $::env(SLACK_LAYOUT)
set stage [expr {[info exists ::env(SLACK_STAGE)] ? $::env(SLACK_STAGE) : "placed"}]
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 300}]
set output [expr {[info exists ::env(SLACK_OUTPUT)] ? $::env(SLACK_OUTPUT) : "$build/endpoint_slack.tsv"}]
if {$stage ni {placed trees global}} {
  puts "endpoint slack: FAIL, SLACK_STAGE is $stage, not placed, trees or global"
  exit 1
}

# functional mode at the slow corner
# the port budgets count from the mean clock arrival only once the tree is marked as built,
# so the flag is set before the constraints are read
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
open_stage $layout
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
  read_wire_values
}

# parasitics
# the guide file of the routing stage predates its repair and gives no parasitics when read
# back, so the routes are found again with the routing stage's settings
if {$stage eq "global"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# worst setup path of each endpoint under the limit
set start [clock milliseconds]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set file [open $output w]
puts $file "# setup slack in ps, func mode at SS, $stage stage of $layout, endpoints under $limit ps"
puts $file "# period core_clk [get_property [get_clocks core_clk] period] ps"
puts $file "endpoint\tstartpoint\tslack_ps"
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  puts $file [format "%s\t%s\t%.2f" $endpoint $startpoint [get_property $path slack]]
}
close $file
puts [format "endpoint slack: %d endpoints under %s ps in %s, search %.1f s" \
  [llength $paths] $limit $output [expr {([clock milliseconds] - $start) / 1000.0}]]
