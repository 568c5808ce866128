# Global routing of the top: the early clock leaves lifted, then slew,
# setup and hold repair
#
# The tree is balanced on placement estimates (clock_balance.tcl), where
# the top's registers read 424 to 451 ps at SS. Routed, the same tree gave
# them 365 to 426 ps, while the partitions' flops, whose trees are fixed
# in their views, stood up to 472 ps: 103 ps of skew across the levels,
# and 7,422 hold buffers on the paths from the top's port stages into the
# slices (run 08). On the global routes the top's leaves read much as
# routed. Each leaf of the top's registers that arrives more than
# LIFT_WINDOW ps before the partitions' flops gets one buffer ahead of
# its driver at a time, until it is within the window.
#
# Every input port needs about 45 ps of delay at FF before its register:
# its minimum input delay of 0 counts from the reference register's early
# clock, and the capture register's late clock, the uncertainty and the
# hold time come on top. Those buffers are most of the hold buffers here,
# hence the higher limit on their count.
#
# Slew is repaired with a margin, since the routed wires gave up to 60 ps
# more slew than the global routes at SS (33 pins over the 320 ps limit
# at sign-off, run 08). Hold is repaired with a larger margin than in the
# partitions: a port path that read 11 ps of hold slack here missed by
# 0.6 ps at sign-off.

source $::env(FLOW_DIR)/readout_top/clock_procs.tcl

set ::lift_window 15.0
set ::slew_margin 25
set ::cap_margin 15
set ::top_hold_margin 18

# Mean arrival at the partitions' flops: each partition's pin arrival and
# the mean of its view's own tree, over the partitions
proc partition_flop_mean {clock} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set pin [get_pins [$inst getName]/$clock]
    set sum [expr {$sum + [pin_arrival $pin] + [view_tree_delay [[$inst getMaster] getName]]}]
    incr count
  }
  if {$count == 0} {
    error "clock lift: no partition on $clock"
  }
  return [expr {$sum / $count}]
}

# The top's register clock pins on one clock, grouped by the iterm that
# drives their net: a dict from driver iterm to arrivals
proc leaves_of {clock} {
  set leaves {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      # Registers on a port's net have no cell to delay
      continue
    }
    dict lappend leaves $driver [pin_arrival $pin]
  }
  return $leaves
}

# The input of a leaf's driver that carries the clock
proc clock_input_of {driver} {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc lift_leaves {clock target} {
  set added 0
  set skipped 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set lifted 0
    dict for {driver arrivals} [leaves_of $clock] {
      if {[mean_of $arrivals] >= $target - $::lift_window} {
        continue
      }
      set input [clock_input_of $driver]
      if {$input eq "NULL"} {
        incr skipped
        continue
      }
      buffer_ahead $input "clock_lift_${clock}_$added"
      incr added
      incr lifted
    }
    if {$lifted == 0} {
      break
    }
    estimate_parasitics -global_routing
  }
  set arrivals {}
  dict for {driver values} [leaves_of $clock] {
    lappend arrivals {*}$values
  }
  utl::info FLW 930 [format "Clock lift: %s leaves from %.1f to %.1f ps, mean %.1f, aim %.1f, %d buffers, %d leaves without a buffer driver" \
    $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_of $arrivals] $target $added $skipped]
}

global_route -start_incremental
estimate_parasitics -global_routing
set target [partition_flop_mean core_clk]
utl::info FLW 931 [format "Clock lift: partitions' flops at %.1f ps mean on the global routes" $target]
lift_leaves core_clk $target
lift_leaves cfg_clk $target

# Slew and setup, twice, with hold between: hold buffers get the second
# round of slew repair. Slew is repaired once more at the end, since the
# last setup repair put buffers on wires of 200 um with no slew repair
# behind it (15 pins over the limit on the extracted wires).
foreach round {1 2} {
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  if {$round == 1} {
    repair_timing -hold -hold_margin $::top_hold_margin -max_buffer_percent 40
  }
}
repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Figures at global route, where routing ideas are judged
source $::env(FLOW_DIR)/report_route.tcl
write_route_summary grt
