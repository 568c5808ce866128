# Clock lift of the C0 top: one cell a leaf or a branch, each tried in place

source $::env(FLOW_DIR)/readout_top/clock_procs.tcl

# Lift cells
# Put ahead of every leaf of the top at once on A0's global routes, each
# of these added the delay below (median over the 331 leaves, SS), so
# that neighbouring choices lie 10 ps apart or less up to about 70 ps. A
# leaf's own figure strayed from the median by 4 to 6 ps (one standard
# deviation), mostly from its driver's input and the load that the cell
# takes off the net above, so every choice is tried on the leaf.
#   BUFx2 SL 13.8, BUFx2 L 18.1, HB1 SL 18.3, BUFx4 SL 20.2, HB1 L 24.2,
#   BUFx4 L 24.8, BUFx2 R 25.3, HB2 SL 29.7, BUFx4 R 33.4, HB1 R 33.4,
#   HB2 L 37.6, HB3 SL 41.6, HB2 R 50.5, HB3 L 51.5, HB4 SL 54.1,
#   HB4 L 66.2, HB3 R 69.0, HB4 R 89.1
set ::lift_masters {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
  HB1xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_SL
  BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}

# A leaf within half a step of its aim is left alone
set ::lift_tolerance 5.0

# A branch gets a new cell only where each leaf below is short by this
# much, so that the fastest cell (14 to 23 ps on the routed wires) does
# not carry the leaf that needs least past the aim
set ::lift_branch_least 20.0

# Every lift cell of the top, on the global routes and the routed wires
set ::lift_pattern clock_lift_*

proc lift_cell_ahead {iterm name master} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm connect $output
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# The lift cell that drives an input pin, or NULL
proc lift_cell_at {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match $::lift_pattern [[$other getInst] getName]]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc iterm_arrival {iterm} {
  return [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Mean arrival of every leaf, keyed by its driver's instance name
proc leaf_means {clock} {
  set means {}
  dict for {driver arrivals} [leaves_of $clock] {
    dict set means [[$driver getInst] getName] [mean_of $arrivals]
  }
  return $means
}

# Lift cells to try: a dict from the driver's name to a dict of the cell
# being chosen (cell), its input pin (head), the arrival there before any
# change (upstream), the leaf's mean without the cell (none) and whether
# the cell is new (new). A cell ahead of a branch names the leaf that it
# is chosen for (probe). A leaf's delay after the head is read for every
# master, so that changes above the head, whose nets are routed again
# only at the end of the round, do not count.
proc lift_sweep {trials clock refresh} {
  set db [ord::get_db]
  set results {}
  foreach name $::lift_masters {
    set master [$db findMaster $name]
    dict for {leaf trial} $trials {
      [dict get $trial cell] swapMaster $master
    }
    eval $refresh
    set means [leaf_means $clock]
    dict for {key trial} $trials {
      set leaf [expr {[dict exists $trial probe] ? [dict get $trial probe] : $key}]
      set local [expr {[dict get $means $leaf] - [iterm_arrival [dict get $trial head]]}]
      dict set results $key $name [expr {[dict get $trial upstream] + $local}]
    }
  }
  return $results
}

# Picks, for each leaf, the master whose arrival comes nearest the aim,
# and removes the cell where the leaf comes nearer without it. A
# branch's cell must not bring the leaf that needs least past the aim,
# so that no leaf below needs less than it gets, and is never removed,
# since the leaves' round that follows reads its leaves with the cell in
# place. Returns the leaves whose best is still short by more than the
# tolerance.
proc lift_choose {trials results target} {
  set db [ord::get_db]
  set short {}
  dict for {leaf trial} $trials {
    set best {}
    set error [expr {abs([dict get $trial none] - $target)}]
    set branch [dict exists $trial probe]
    if {!$::lift_add_cells || $branch} {
      set error 1e9
    }
    set ceiling [expr {$branch ? $target : 1e9}]
    dict for {name arrival} [dict get $results $leaf] {
      if {abs($arrival - $target) < $error && $arrival <= $ceiling} {
        set best $name
        set error [expr {abs($arrival - $target)}]
      }
    }
    if {$branch && $best eq {}} {
      set best [lindex $::lift_masters 0]
    }
    set cell [dict get $trial cell]
    if {$best eq {}} {
      lift_cell_drop $cell [dict get $trial new]
      continue
    }
    $cell swapMaster [$db findMaster $best]
    if {$best eq [lindex $::lift_masters end] && [dict get $results $leaf $best] < $target - $::lift_tolerance} {
      dict set short $leaf [expr {$target - [dict get $results $leaf $best]}]
    }
  }
  return $short
}

# A cell that the leaf is better without goes only once every choice of
# the round is made, and stands as the fastest master until then. Taken
# out at once on the routed wires, the removals left one leaf reading
# 600 ps, 145 ps past the others, for the rest of the round.
proc lift_cell_drop {cell new} {
  $cell swapMaster [[ord::get_db] findMaster [lindex $::lift_masters 0]]
  lappend ::lift_doomed $cell
  if {$new} {
    incr ::lift_dropped
  } else {
    incr ::lift_removed
  }
}

# On the routed wires the net above keeps the wire to the removed cell's
# input, which then touched other nets (RCX-0572), so the ECO's round
# routes that net again
proc lift_remove_dropped {} {
  foreach cell $::lift_doomed {
    if {[info exists ::eco_extra_nets]} {
      lappend ::eco_extra_nets [[[$cell findITerm A] getNet] getName]
    }
    lift_cell_remove $cell
  }
  set ::lift_doomed {}
}

proc lift_cell_remove {cell} {
  set block [ord::get_db_block]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $cell} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Lifts every leaf of a clock to the aim with one cell of the right
# delay. A leaf off the aim that already has a lift cell has that cell's
# master chosen again, or the cell removed, and any other leaf short of
# the aim gets a new cell. A leaf that the slowest cell leaves short gets
# a second cell ahead of the first. Returns the count of cells added,
# resized and removed.
proc lift_leaves_fine {clock target refresh prefix} {
  set db [ord::get_db]
  set ::lift_dropped 0
  set ::lift_removed 0
  set added 0
  set kept {}

  foreach pass {1 2} {
    eval $refresh
    set means [leaf_means $clock]
    set trials {}
    dict for {driver arrivals} [leaves_of $clock] {
      set leaf [[$driver getInst] getName]
      set mean [dict get $means $leaf]
      set input [clock_input_of $driver]
      if {$input eq "NULL" || abs($target - $mean) <= $::lift_tolerance} {
        continue
      }
      if {$pass == 2 && ![dict exists $::lift_unmet $leaf]} {
        continue
      }
      set cell [lift_cell_at $input]
      # Without its cell, a leaf would see the delay after the cell from
      # the cell's own input
      if {$pass == 1 && $cell ne "NULL"} {
        set upstream [iterm_arrival [$cell findITerm A]]
        dict set kept [$cell getName] [[$cell getMaster] getName]
        dict set trials $leaf [dict create cell $cell head [$cell findITerm A] upstream $upstream \
          none [expr {$upstream + $mean - [iterm_arrival $input]}] new 0]
        continue
      }
      if {$mean > $target || !$::lift_add_cells} {
        continue
      }
      # The head of the leaf's lift cells, if it has any
      set head $input
      while {[set above [lift_cell_at $head]] ne "NULL"} {
        set head [$above findITerm A]
      }
      set upstream [iterm_arrival $head]
      set cell [lift_cell_ahead $head "$prefix$::lift_count" [$db findMaster [lindex $::lift_masters 0]]]
      incr ::lift_count
      incr added
      dict set trials $leaf [dict create cell $cell head [$cell findITerm A] \
        upstream $upstream none $mean new 1]
    }
    if {[dict size $trials] == 0} {
      break
    }
    set results [lift_sweep $trials $clock $refresh]
    set ::lift_unmet [lift_choose $trials $results $target]
    if {[dict size $::lift_unmet] == 0} {
      break
    }
  }
  eval $refresh

  # Cells kept whose master changed
  set resized 0
  dict for {name master} $kept {
    set cell [[ord::get_db_block] findInst $name]
    if {$cell ni $::lift_doomed && [[$cell getMaster] getName] ne $master} {
      incr resized
    }
  }
  set added [expr {$added - $::lift_dropped}]
  set removed $::lift_removed

  set arrivals {}
  set leaves 0
  set within 0
  dict for {driver values} [leaves_of $clock] {
    lappend arrivals {*}$values
    incr leaves
    if {abs([mean_of $values] - $target) <= $::lift_tolerance} {
      incr within
    }
  }
  utl::info FLW 935 [format "Clock lift: %s leaves from %.1f to %.1f ps, mean %.1f, aim %.1f, %d of %d leaves within %.0f ps of it" \
    $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_of $arrivals] $target \
    $within $leaves $::lift_tolerance]
  utl::info FLW 936 [format "Clock lift: %s %d cells added, %d resized, %d removed, %d leaves short after the slowest cell" \
    $clock $added $resized $removed [dict size $::lift_unmet]]
  return [expr {$added + $resized + $removed}]
}

# The driver of the net at an input pin, through the lift cells ahead of
# it, or NULL at a port
proc tree_driver {iterm} {
  set head $iterm
  while {[set above [lift_cell_at $head]] ne "NULL"} {
    set head [$above findITerm A]
  }
  foreach other [[$head getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# Whether every load of a tree cell's output is a register of the top, a
# clock buffer, a clock gate or a lift cell
proc tree_own_loads {driver} {
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      return 0
    }
    if {![regexp {^(BUF|ICG|HB|SDF|DFF)} [$master getName]]} {
      return 0
    }
  }
  return [expr {[llength [[$driver getNet] getBTerms]] == 0}]
}

# The clock buffers and gates above the leaves of one clock: a dict from
# each one's name to its driver pin (driver), the leaves below it
# (leaves), its depth under the clock's root (depth) and whether a cell
# ahead of it delays the top's own registers alone (own)
proc lift_tree {clock} {
  set nodes {}
  set chains {}
  dict for {driver arrivals} [leaves_of $clock] {
    set leaf [[$driver getInst] getName]
    set chain [list $driver]
    set node $driver
    for {set depth 0} {$depth < 64} {incr depth} {
      set input [clock_input_of $node]
      if {$input eq "NULL"} {
        break
      }
      set above [tree_driver $input]
      if {$above eq "NULL" || ![regexp {^(BUF|ICG)} [[[$above getInst] getMaster] getName]]} {
        break
      }
      lappend chain $above
      set node $above
    }
    lappend chains [list $leaf $chain]
  }
  foreach item $chains {
    lassign $item leaf chain
    set own 1
    set level [llength $chain]
    foreach driver $chain {
      incr level -1
      set name [[$driver getInst] getName]
      if {![tree_own_loads $driver]} {
        set own 0
      }
      if {![dict exists $nodes $name]} {
        dict set nodes $name [dict create driver $driver leaves {} depth $level own 1]
      }
      dict set nodes $name leaves [concat [dict get $nodes $name leaves] [list $leaf]]
      if {!$own} {
        dict set nodes $name own 0
      }
    }
  }
  return $nodes
}

# Lifts whole branches of a clock's tree, from its root down, where every
# leaf below a branch is short of the aim: one cell ahead of the branch's
# buffer or gate then does the work of a cell on each leaf. The cell is
# chosen for the leaf that needs least, and a branch that already has a
# cell has it chosen again. Only branches that drive the top's own
# registers alone, with at least two leaves and no register of their
# own, are lifted. Returns the count of cells added, resized and removed.
proc lift_branches {clock target refresh prefix} {
  set db [ord::get_db]
  set tree [lift_tree $clock]
  set deepest 0
  dict for {name node} $tree {
    set deepest [expr {max($deepest, [dict get $node depth])}]
  }

  set ::lift_dropped 0
  set ::lift_removed 0
  set added 0
  set kept {}
  set branches 0
  for {set level 0} {$level < $deepest} {incr level} {
    eval $refresh
    set means [leaf_means $clock]
    set trials {}
    dict for {name node} $tree {
      set leaves [dict get $node leaves]
      if {[dict get $node depth] != $level || ![dict get $node own] || [llength $leaves] < 2 ||
          $name in $leaves} {
        continue
      }
      set input [clock_input_of [dict get $node driver]]
      if {$input eq "NULL"} {
        continue
      }
      set least {}
      foreach leaf $leaves {
        set short [expr {$target - [dict get $means $leaf]}]
        if {$least eq {} || $short < $least} {
          set least $short
          set probe $leaf
        }
      }
      set cell [lift_cell_at $input]
      if {$cell ne "NULL"} {
        if {abs($least) <= $::lift_tolerance} {
          continue
        }
        set upstream [iterm_arrival [$cell findITerm A]]
        dict set kept [$cell getName] [[$cell getMaster] getName]
        dict set trials $name [dict create cell $cell head [$cell findITerm A] upstream $upstream \
          none [expr {$upstream + [dict get $means $probe] - [iterm_arrival $input]}] new 0 probe $probe]
        continue
      }
      if {$least < $::lift_branch_least || !$::lift_add_cells} {
        continue
      }
      set upstream [iterm_arrival $input]
      set cell [lift_cell_ahead $input "$prefix$::lift_count" [$db findMaster [lindex $::lift_masters 0]]]
      incr ::lift_count
      incr added
      dict set trials $name [dict create cell $cell head [$cell findITerm A] upstream $upstream \
        none [dict get $means $probe] new 1 probe $probe]
    }
    if {[dict size $trials] == 0} {
      continue
    }
    set results [lift_sweep $trials $clock $refresh]
    lift_choose $trials $results $target
    incr branches [dict size $trials]
  }
  eval $refresh

  set resized 0
  dict for {name master} $kept {
    set cell [[ord::get_db_block] findInst $name]
    if {$cell ni $::lift_doomed && [[$cell getMaster] getName] ne $master} {
      incr resized
    }
  }
  set added [expr {$added - $::lift_dropped}]
  set removed $::lift_removed
  utl::info FLW 934 [format "Clock lift: %s %d branches tried, %d cells added, %d resized, %d removed" \
    $clock $branches $added $resized $removed]
  return [expr {$added + $resized + $removed}]
}

# Cells of the lift by master, for the log
proc lift_census {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::lift_pattern [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  utl::info FLW 937 "Clock lift: $total cells, [lsort -stride 2 -index 0 $counts]"
}

set ::lift_count 0
set ::lift_unmet {}
set ::lift_doomed {}

# Where cleared, the lift only chooses the masters of the cells that
# stand, which keeps every net's routed wires and parasitics
set ::lift_add_cells 1
