# Slew and setup behind the hold repair
# The flow repairs slew before it repairs hold, and hold buffers can then
# drive long wires: the formatter's first routed layout had three pins
# over the 320 ps limit at SS. Slew is repaired again on the global
# routes, each time followed by setup, since the top lost 250 ps on the
# buffers that a slew repair alone put on its long wires. Hold comes
# between the two rounds, and its buffers get the second.
global_route -start_incremental
foreach round {1 2} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  if {$round == 1} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Figures at global route, where routing ideas are judged. The flow stops
# before this hook on overflow, so a summary here means none is left.
source $::env(FLOW_DIR)/report_route.tcl
write_route_summary grt
