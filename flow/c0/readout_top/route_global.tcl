# Global routing of the C0 top: the early branches and leaves lifted one
# cell each, then slew and setup repair as in A0
#
# The aim stays 30 ps under the partitions' flops, as in A0, because the
# global routes read the trunk to the partitions' pins slower than the
# routed wires do. The ECO after detailed routing chooses each leaf's
# cell again on the extracted wires, so a leaf lifted here costs no
# second cell there.

source $::env(FLOW_DIR)/c0/readout_top/clock_procs.tcl

set ::lift_short 30.0
set ::slew_margin 25
set ::cap_margin 15

global_route -start_incremental
estimate_parasitics -global_routing
set target [expr {[partition_flop_mean core_clk] - $::lift_short}]
utl::info FLW 931 [format "Clock lift: partitions' flops at %.1f ps mean on the global routes, aim %.1f ps" \
  [partition_flop_mean core_clk] $target]
foreach clock {core_clk cfg_clk} {
  lift_branches $clock $target {estimate_parasitics -global_routing} clock_lift_${clock}_
  lift_leaves_fine $clock $target {estimate_parasitics -global_routing} clock_lift_${clock}_
}
lift_remove_dropped
lift_census

# Slew and setup, as in A0
foreach round {1 2} {
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
lift_census
foreach clock {core_clk cfg_clk} {
  set arrivals {}
  dict for {driver values} [leaves_of $clock] {
    lappend arrivals {*}$values
  }
  utl::info FLW 938 [format "Clock lift: %s leaves from %.1f to %.1f ps, mean %.1f, after repair and routing" \
    $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_of $arrivals]]
}

# Figures at global route
source $::env(FLOW_DIR)/report_route.tcl
write_route_summary grt
