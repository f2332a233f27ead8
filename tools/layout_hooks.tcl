# steps of the layout that use the router's own commands and options; the stages in flow/ call
# these procedures, and keep to OpenROAD's commands otherwise

# routing tracks on the placement sites
proc align_routing_tracks {} {
  align_tracks
}

# timing and design repair on the extracted wires of a routed layout
proc repair_extracted {args} {
  repair_routed_timing {*}$args
}

# the option that limits hold repair to the ends under the margin
proc missed_hold_only {} {
  return -hold_missed_only
}

# the activity by which the repair steps price power: random inputs, or the timer's default
proc price_power_by_random_inputs {} {
  set_power_test -vectorless
}

proc price_power_by_default {} {
  set_power_test -off
}
