# Spare groups for metal-only changes, placed after the first global
# placement and before the scan chains are stitched, so that the spare
# flops join the chains like any other flop.
#
# Each group holds scan flops and a set of gates (NAND, NOR, AOI, OAI, XOR,
# an inverter and a buffer) with every input on the group's own tie-low
# cell. The groups are spread so that one lies within SPARE_RADIUS of
# every point of the rows: first on a grid, then wherever a sampled point
# of the rows is still further from every group. A larger group stands at
# the centre of each cell pattern in SPARE_LARGE_PATTERNS (the scheduler's
# pick logic, the interrupt logic). The number of gate sets in a group is
# chosen so that the spares make up SPARE_SHARE percent of the level's
# cell area at this point; repair and the clock tree add cells later, so
# the share aimed at here is above the 2% that the level must keep.
#
# Spare flops take the clock port of the nearest working flop, before the
# tree is built, so that the tree builder hangs them on the nearest leaf.
# The gates and the tie nets are kept from repair by dont_touch. The flops
# are left free of it, since the tree builder stops on a dont_touch flop.
#
# Expects from scan_stitch.tcl: fix_near, clock_root, inst_center and the
# dict of blocked row spans in the variable blocked.

set spare_radius [expr {$::env(SPARE_RADIUS) * $dbu_per_micron}]
set spare_grid [expr {$::env(SPARE_GRID) * $dbu_per_micron}]
set spare_share [expr {$::env(SPARE_SHARE) / 100.0}]
set spare_large_patterns [expr {[info exists ::env(SPARE_LARGE_PATTERNS)] ? $::env(SPARE_LARGE_PATTERNS) : {}}]

set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_gate_masters {NAND2x2 NOR2x2 AOI22x1 OAI22x1 AOI21x1 OAI21x1 XOR2x1 INVx4 BUFx4}
set spare_gate_masters [lmap name $spare_gate_masters {string cat $name _ASAP7_75t_L}]
set spare_tie_master TIELOx1_ASAP7_75t_L
# Flops of a plain group and of a larger group, and the extra gate sets of
# a larger group: a larger group carries about five flops and fifteen gates
# beyond a plain one
set spare_flops 2
set spare_large_flops 5
set spare_large_extra_sets 2

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Cell area of the level now: standard cells without taps, end caps and
# tie cells
set level_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(TAPCELL|TIE)} [$master getName]]} {
    continue
  }
  set level_area [expr {$level_area + [master_area $master]}]
}

# Points of the rows, sampled every fourth row and every 3 um outside the
# fixed cells. Every one must be covered, but groups go only where no
# blockage (such as an SRAM's hold band) lies. A blockage that only limits
# the density does not keep them out.
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend blockage_boxes [$blockage getBBox]
  }
}
set samples {}
set places {}
set step [expr {3 * $dbu_per_micron}]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set lowest_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {(([$box yMin] - $lowest_row) / $row_pitch) % 4 != 0} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set spans [expr {[dict exists $blocked [$box yMin]] ? [dict get $blocked [$box yMin]] : {}}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set free 1
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    lappend samples [list $x $y]
    set open 1
    foreach area $blockage_boxes {
      if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend places [list $x $y]
    }
  }
}
if {[llength $places] == 0} {
  error "spares: no free point on the rows"
}

proc nearest_sample {samples x y} {
  set best {}
  foreach point $samples {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

proc covered {centres x y radius} {
  foreach centre $centres {
    if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $radius} {
      return 1
    }
  }
  return 0
}

# Larger groups at the centre of their logic
set large_centres {}
foreach pattern $spare_large_patterns {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [inst_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no cell matches $pattern"
  }
  lassign [nearest_sample $places [expr {$sum_x / $count}] [expr {$sum_y / $count}]] distance x y
  lappend large_centres [list $x $y]
  utl::info FLW 910 "Spares: larger group for $count cells matching $pattern"
}

# Plain groups: a grid first, each point moved to the nearest free point of
# its own grid square, then any sampled point that is still uncovered
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_x0 [expr {$core_x0 * $dbu_per_micron}]
set core_y0 [expr {$core_y0 * $dbu_per_micron}]
set core_x1 [expr {$core_x1 * $dbu_per_micron}]
set core_y1 [expr {$core_y1 * $dbu_per_micron}]
set columns [expr {max(1, int(ceil(($core_x1 - $core_x0) / $spare_grid)))}]
set grid_rows [expr {max(1, int(ceil(($core_y1 - $core_y0) / $spare_grid)))}]
set pitch_x [expr {($core_x1 - $core_x0) / double($columns)}]
set pitch_y [expr {($core_y1 - $core_y0) / double($grid_rows)}]
set plain_centres {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($grid_row + 0.5) * $pitch_y}]
    lassign [nearest_sample $places $x $y] distance sx sy
    if {abs($sx - $x) <= $pitch_x / 2 && abs($sy - $y) <= $pitch_y / 2
        && ![covered [concat $large_centres $plain_centres] $sx $sy [expr {$spare_radius / 2.0}]]} {
      lappend plain_centres [list $sx $sy]
    }
  }
}
foreach point $samples {
  lassign $point x y
  if {![covered [concat $large_centres $plain_centres] $x $y $spare_radius]} {
    lassign [nearest_sample $places $x $y] distance px py
    lappend plain_centres [list $px $py]
  }
}

# Gate sets in each group, for the share of the cell area
set flop_area [master_area [spare_master $spare_flop_master]]
set set_area 0.0
foreach name $spare_gate_masters {
  set set_area [expr {$set_area + [master_area [spare_master $name]]}]
}
set groups [expr {[llength $plain_centres] + [llength $large_centres]}]
set flops_total [expr {[llength $plain_centres] * $spare_flops + [llength $large_centres] * $spare_large_flops}]
set wanted [expr {$spare_share * $level_area}]
set sets [expr {max(1, int(ceil(($wanted - $flops_total * $flop_area) / ($groups * $set_area)
  - double([llength $large_centres] * $spare_large_extra_sets) / $groups)))}]

# Builds one group with its cells on the free sites nearest its centre
set spare_cells 0
set spare_area 0.0
set scan_enable [[$block findBTerm scan_en] getNet]
proc nearest_flop_clock {x y} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [inst_center $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {![llength $best]} {
    error "spares: no flop to take a clock from"
  }
  set root [clock_root [[[lindex $best 1] findITerm CLK] getNet]]
  if {$root eq "none"} {
    error "spares: the flop nearest ($x, $y) has no clock port behind it"
  }
  return [[[ord::get_db_block] findBTerm $root] getNet]
}

proc build_group {index x y flops sets} {
  # The flow sources this file inside a procedure, so the group shares the
  # caller's variables rather than global ones
  foreach name {block blocked spare_flop_master spare_gate_masters spare_tie_master scan_enable
      spare_cells spare_area} {
    upvar 1 $name $name
  }
  set prefix "spare_g${index}"
  set tie [odb::dbInst_create $block [spare_master $spare_tie_master] "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_lo"]
  [$tie findITerm L] connect $tie_net
  fix_near $tie $x $y blocked
  $tie setDoNotTouch 1
  set clock [nearest_flop_clock $x $y]
  for {set flop 0} {$flop < $flops} {incr flop} {
    set inst [odb::dbInst_create $block [spare_master $spare_flop_master] "${prefix}_flop$flop"]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect $clock
    fix_near $inst $x $y blocked
    incr spare_cells
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  }
  for {set set_index 0} {$set_index < $sets} {incr set_index} {
    foreach name $spare_gate_masters {
      set master [spare_master $name]
      set short [lindex [split $name _] 0]
      set inst [odb::dbInst_create $block $master "${prefix}_${short}_$set_index"]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      fix_near $inst $x $y blocked
      $inst setDoNotTouch 1
      incr spare_cells
      set spare_area [expr {$spare_area + [master_area $master]}]
    }
  }
  $tie_net setDoNotTouch 1
}

set index 0
foreach centre $large_centres {
  build_group $index {*}$centre $spare_large_flops [expr {$sets + $spare_large_extra_sets}]
  incr index
}
foreach centre $plain_centres {
  build_group $index {*}$centre $spare_flops $sets
  incr index
}
utl::info FLW 911 [format "Spares: %d groups (%d larger), %d gate sets a group, %d cells, %.1f um2,\
  %.2f%% of %.0f um2 of cells" $index [llength $large_centres] $sets $spare_cells \
  [expr {$spare_area / $dbu_per_micron / $dbu_per_micron}] [expr {100.0 * $spare_area / $level_area}] \
  [expr {$level_area / $dbu_per_micron / $dbu_per_micron}]]
