# Figures of the finished layout on extracted wires

# The flow reads the extracted parasitics once, for one corner only, which
# leaves hold at the fast corner a few ps off. The kit has one set of
# extraction rules, so the same file serves both corners.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

source $::env(FLOW_DIR)/report_route.tcl
write_route_summary final
