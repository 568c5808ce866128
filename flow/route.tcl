# Slew behind the hold repair
# The flow repairs slew before it repairs hold, and hold buffers can then
# drive long wires: the formatter's first routed layout had three pins
# over the 320 ps limit at SS. Slew is repaired again on the global routes.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Figures at global route, where routing ideas are judged. The flow stops
# before this hook on overflow, so a summary here means none is left.
source $::env(FLOW_DIR)/report_route.tcl
write_route_summary grt
