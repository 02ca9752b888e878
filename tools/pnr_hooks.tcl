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

# ESTIMATES FROM THE EXTRACTION RULES
# Wire estimates made after this take their values from the extraction rules, as the extraction of the routed layout
# will, instead of the unit values of each layer.
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# CLOCK TREE EVENING
# The tree builder's own rounds of evening out the standing trees on the estimates at hand, judged by skew alone.
# The caller opens and closes the incremental global route around it.
proc even_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew -no_timing -rounds 3 -more_rounds
}
