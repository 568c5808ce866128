# Procedures of the top's clock balance, after the tree and on the global
# routes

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
