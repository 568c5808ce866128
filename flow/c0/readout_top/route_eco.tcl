# Second detailed route of the C0 top, then A0's ECO with the leaves
# lifted one cell a leaf, and a round of hold repair from scan_en

# Second call with another seed, as in A0, for the markers that the
# first leaves where the channel meets the formatter's west edge
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed 7 -droute_end_iter 40 -output_drc $::env(REPORTS_DIR)/5_route_drc_second.rpt -verbose 1

source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/c0/readout_top/clock_procs.tcl

proc eco_leaf_spread {label} {
  set target [partition_flop_mean core_clk]
  foreach clock {core_clk cfg_clk} {
    set arrivals {}
    dict for {driver values} [leaves_of $clock] {
      lappend arrivals {*}$values
    }
    utl::info FLW 946 [format "ECO %s: %s registers from %.1f to %.1f ps, mean %.1f, partitions' flops %.1f" \
      $label $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [mean_of $arrivals] $target]
  }
}

# Clock leaves on the routed wires, called by the ECO's clock rounds
#
# Every leaf more than the tolerance off the partitions' mean has its
# lift cell chosen again, or gets one, with the masters tried on the
# extracted wires of the round before. A new cell's short net is routed
# only at the end of its round, so a second round chooses again on the
# routed wires, and a third, which adds and removes nothing, keeps every
# net's wires as they are.
#
# Branches are lifted on the global routes only. Lifted here as well,
# in rounds of their own before the leaves', they cut the cells of the
# lift from 385 to 138, but two branches of 34 and 11 leaves ended with
# the fastest cell and their leaves 18 to 39 ps past the aim, which no
# leaf's own cell can take back, and the registers came out 9 ps late on
# average.
proc eco_clock_lift {} {
  set target [partition_flop_mean core_clk]
  set changed 0
  foreach clock {core_clk cfg_clk} {
    incr changed [lift_leaves_fine $clock $target {} clock_lift_routed_]
  }
  lift_remove_dropped
  lift_census
  return $changed
}

set_propagated_clock [all_clocks]
eco_parasitics
eco_status before
eco_leaf_spread before
eco_round clock1 clock
eco_round clock2 clock
set ::lift_add_cells 0
eco_round clock3 clock
eco_leaf_spread "after the clock rounds"
eco_sequence
eco_round enable enable
lift_census
