# Procedures of the top's clock balance, after the tree, on the global
# routes and on the routed wires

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

proc lift_leaves {clock target refresh} {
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
      buffer_ahead $input "$::lift_prefix${clock}_$added"
      incr added
      incr lifted
    }
    if {$lifted == 0} {
      break
    }
    eval $refresh
  }
  set arrivals {}
  dict for {driver values} [leaves_of $clock] {
    lappend arrivals {*}$values
  }
  utl::info FLW 930 [format "Clock lift: %s leaves from %.1f to %.1f ps, mean %.1f, aim %.1f, %d buffers, %d leaves without a buffer driver" \
    $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_of $arrivals] $target $added $skipped]
}
