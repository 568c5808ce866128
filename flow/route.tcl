# Slew and setup behind the hold repair
# The flow repairs slew before it repairs hold, and hold buffers can then
# drive long wires: the formatter's first routed layout had three pins
# over the 320 ps limit at SS. Slew is repaired again on the global
# routes, then setup, since the top lost 250 ps on the buffers that the
# slew repair alone put on its long wires, and then hold once more.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Figures at global route, where routing ideas are judged. The flow stops
# before this hook on overflow, so a summary here means none is left.
source $::env(FLOW_DIR)/report_route.tcl
write_route_summary grt
