# Hooks of the place-and-route tool

# Price global routes by the extraction rules
#
# With the rules read, the tool's estimates of global routes foretell
# extraction from the same tables that extraction reads, in place of the
# flow's values per um. It holds for the rest of the session.
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# Build the clock trees within a skew limit
#
# The limit covers the trees' own skew and a reserve for routing. The other
# options go to clock_tree_synthesis as given.
proc build_clock_trees {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Repair setup with few cells changed at a time
#
# Each step changes a few cells and is timed before the next, so that few
# nets need new wires. The other options go to repair_timing as given.
proc repair_setup_few_cells {args} {
  repair_timing -setup {*}$args -few_cells
}

# Count the routing violations without routing
proc check_routes {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}
