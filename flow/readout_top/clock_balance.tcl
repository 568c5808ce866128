# Partitions and cfg_clk balanced to the top's registers after the tree
#
# The top's own registers are spread over the whole die, so their tree is
# deeper than the trunk to the partitions' clock pins. Each partition pin
# gets a chain of buffers until its pin arrival plus the partition's own
# tree (the mean of min and max clock_tree_path in its slow view) meets
# the mean arrival at the top's core_clk registers. cfg_clk, divided from
# core_clk outside and timed against it, gets a chain at its port for the
# same mean. Arrivals are read at the slow corner on placement estimates.

source $::env(FLOW_DIR)/floorplan_procs.tcl

set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/readout_top/clock_procs.tcl

set target [register_mean core_clk]
utl::info FLW 921 [format "Clock balance: top registers on core_clk at %.1f ps mean" $target]

# Each partition pin, one buffer at a time while that brings it nearer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set pin_target [expr {$target - [view_tree_delay $cell]}]
  set iterm [$inst findITerm core_clk]
  set pin [get_pins $name/core_clk]
  set added 0
  while {$added < 30} {
    set before [pin_arrival $pin]
    if {$before >= $pin_target} {
      break
    }
    buffer_ahead $iterm "clock_balance_${name}_$added"
    estimate_parasitics -placement
    set after [pin_arrival $pin]
    if {abs($after - $pin_target) > abs($before - $pin_target)} {
      # The last buffer overshot by more than it was short: take it out
      set buffer [$block findInst "clock_balance_${name}_$added"]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $iterm connect $input
      estimate_parasitics -placement
      break
    }
    incr added
  }
  utl::info FLW 922 [format "Clock balance: %s pin at %.1f ps after %d buffers, aim %.1f ps" \
    $name [pin_arrival $pin] $added $pin_target]
}

# cfg_clk from its port
set cfg_port [$block findBTerm cfg_clk]
set added 0
while {$added < 30} {
  set before [register_mean cfg_clk]
  if {$before >= $target} {
    break
  }
  set net [$cfg_port getNet]
  set buffer [odb::dbInst_create $block $chain_master "clock_balance_cfg_$added"]
  set output [odb::dbNet_create $block "clock_balance_cfg_${added}_out"]
  $output setSigType CLOCK
  foreach load [$net getITerms] {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$cfg_port getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - round(4 * [row_height] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  if {abs([register_mean cfg_clk] - $target) > abs($before - $target)} {
    foreach load [$output getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  incr added
}
utl::info FLW 923 [format "Clock balance: cfg_clk registers at %.1f ps mean after %d buffers" \
  [register_mean cfg_clk] $added]

detailed_placement
source $::env(FLOW_DIR)/post_cts.tcl
