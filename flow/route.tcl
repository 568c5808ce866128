# Figures at global route, where routing ideas are judged. The flow stops
# before this hook on overflow, so a summary here means none is left.
source $::env(FLOW_DIR)/report_route.tcl
write_route_summary grt
