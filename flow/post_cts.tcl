# Timing repair behind the clock tree

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The constraints are read again so
# that every port delay takes its reference pin from the tree.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold waits for global routes
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/report_route.tcl
write_route_summary cts
