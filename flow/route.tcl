# Slew and setup on the global routes
# Slew is repaired twice, each time followed by setup, since the top lost
# 250 ps on the buffers that a slew repair alone put on its long wires.
# Hold waits for the routed wires (flow/eco_procs.tcl).
global_route -start_incremental
foreach round {1 2} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Figures at global route, where routing ideas are judged. The flow stops
# before this hook on overflow, so a summary here means none is left.
source $::env(FLOW_DIR)/report_route.tcl
write_route_summary grt
