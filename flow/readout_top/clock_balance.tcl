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

# Mean of a view's min and max clock tree path at its first slew, in ps
proc view_tree_delay {cell} {
  foreach library [split $::env(SLOW_LIB_FILES)] {
    if {[file tail $library] ne "${cell}_slow.lib"} {
      continue
    }
    set text [read [set channel [open $library]]]
    close $channel
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $kind;\[^\"\]*values\\(\"(\[0-9.eE+-\]+)" $text -> value]} {
        error "clock balance: no $kind in $library"
      }
      lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
  }
  error "clock balance: no slow view of $cell"
}

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Mean arrival at the registers of one clock that are not in a partition
proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set sum [expr {$sum + [pin_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "clock balance: no registers on $clock"
  }
  return [expr {$sum / $count}]
}

# Puts a buffer between a pin and the net that drives it, beside the pin
proc buffer_ahead {iterm name} {
  set block [ord::get_db_block]
  set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block $chain_master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm connect $output
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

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
