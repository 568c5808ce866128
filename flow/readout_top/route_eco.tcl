# Second detailed route of the top, then the ECO
# The first call stopped with 70 markers in the corner where the channel
# meets the formatter's west edge, among the register and pass-control
# cells packed there. A second call with another seed starts from those
# wires, moves them where they must give way and ended with none.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed 7 -droute_end_iter 40 -output_drc $::env(REPORTS_DIR)/5_route_drc_second.rpt -verbose 1

source $::env(FLOW_DIR)/eco_procs.tcl

# Clock leaves on the routed wires
#
# Lifted on the global routes, the top's registers still came out 32 ps
# before the partitions' flops once routed (390.5 against 422.4 ps at SS,
# run 10), so that the top's own port reference and flat timing's differed
# by as much, and the skew across the levels reached 88 ps. On the
# extracted wires, each leaf gets as many buffers ahead of its driver as
# its shortfall takes at ECO_LIFT_STEP ps a buffer, rounded to the
# nearest, and a second round takes up what the first left. A first trial
# that lifted every leaf more than 6 ps early at 20 ps a buffer overshot:
# the registers' mean went from 4.4 ps under the partitions' flops to
# 9.3 ps over.
source $::env(FLOW_DIR)/readout_top/clock_procs.tcl
set ::lift_prefix clock_lift_routed_
set ::eco_lift_step 25.0
set ::eco_lift_count 0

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

proc eco_clock_lift {} {
  set target [partition_flop_mean core_clk]
  set added 0
  set leaves 0
  foreach clock {core_clk cfg_clk} {
    dict for {driver arrivals} [leaves_of $clock] {
      set count [expr {int(round(($target - [mean_of $arrivals]) / $::eco_lift_step))}]
      set input [clock_input_of $driver]
      if {$count < 1 || $input eq "NULL"} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        buffer_ahead $input "$::lift_prefix$::eco_lift_count"
        incr ::eco_lift_count
        incr added
      }
      incr leaves
    }
  }
  utl::info FLW 947 "ECO: $added buffers ahead of $leaves clock leaves"
  return $added
}

set_propagated_clock [all_clocks]
eco_parasitics
eco_status before
eco_leaf_spread before
eco_round clock1 clock
eco_round clock2 clock
eco_leaf_spread "after the clock rounds"
eco_sequence
