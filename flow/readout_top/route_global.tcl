# Global routing of the top: the early clock leaves lifted, then slew and
# setup repair
#
# The tree is balanced on placement estimates (clock_balance.tcl), where
# the top's registers read 424 to 451 ps at SS. Routed, the same tree gave
# them 365 to 426 ps, while the partitions' flops, whose trees are fixed
# in their views, stood up to 472 ps: 103 ps of skew across the levels,
# and 7,422 hold buffers on the paths from the top's port stages into the
# slices (run 08). Each leaf of the top's registers that arrives more than
# LIFT_WINDOW ps before an aim LIFT_SHORT ps under the partitions' flops
# gets one buffer ahead of its driver at a time, until it is within the
# window. The ECO after detailed routing lifts the leaves the rest of the
# way on the extracted wires, and it can only add delay. Lifted all the
# way here, the top's registers came out between 32 ps early (run 10) and
# 22 ps late (run 12) against the partitions' flops once routed, since
# the global routes read the trunk to the partitions' pins 40 to 60 ps
# slower than routed and the top's own leaves less so.
#
# Hold is repaired only there. Repaired here with 18 ps of margin, ahead
# of the routed clock, it took 6,675 cells, most of them on scan hops and
# input ports whose slack then moved by up to 18 ps on the routed wires.
#
# Slew is repaired with a margin, since the routed wires gave up to 60 ps
# more slew than the global routes at SS (33 pins over the 320 ps limit
# at sign-off, run 08).

source $::env(FLOW_DIR)/readout_top/clock_procs.tcl

set ::lift_window 15.0
set ::lift_short 30.0
set ::lift_prefix clock_lift_
set ::slew_margin 25
set ::cap_margin 15

global_route -start_incremental
estimate_parasitics -global_routing
set target [expr {[partition_flop_mean core_clk] - $::lift_short}]
utl::info FLW 931 [format "Clock lift: partitions' flops at %.1f ps mean on the global routes, aim %.1f ps" \
  [partition_flop_mean core_clk] $target]
lift_leaves core_clk $target {estimate_parasitics -global_routing}
lift_leaves cfg_clk $target {estimate_parasitics -global_routing}

# Slew and setup, twice. Slew is repaired once more at the end, since the
# last setup repair put buffers on wires of 200 um with no slew repair
# behind it (15 pins over the limit on the extracted wires).
foreach round {1 2} {
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Figures at global route, where routing ideas are judged
source $::env(FLOW_DIR)/report_route.tcl
write_route_summary grt
