# ROUTED REPAIR
# Rounds of setup, hold and slew repair on extracted wires, each routed and extracted again and taken back where it
# loses. Ends that meet hold get no padding in these rounds.
proc routed_repair {setup_margin hold_margin extraction_rules bottom_layer top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules -allow_connection_faults] \
    -hold_args {-hold_missed_only} \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# ROUTE MARKERS
# The router mends what markers it can on the routed design and returns the count left.
proc route_markers_left {} {
  return [finish_route]
}
