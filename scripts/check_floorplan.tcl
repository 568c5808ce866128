# Holds a placed level and its flow settings to the floorplan and scan
# targets. Run with openroad; CHECK_LEVEL, CHECK_DEF, CHECK_CONFIG and
# CHECK_LEFS name the level, its placed DEF, its config.mk and the LEFs.

foreach name {CHECK_LEVEL CHECK_DEF CHECK_CONFIG CHECK_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)

# Targets of the architecture, Floorplan and Scan
set targets {
  bank_slice {utilization 52 chains 3 max_layer M6 supply_layer M6 macros 3
              south {mem_*} north {ann_* line_* core_clk rst_n ctl_* sts_* scan_*}}
  formatter  {utilization 54 chains 2 max_layer M6 supply_layer M6 macros 2
              south {ann_* line_* core_clk rst_n ctl_* sts_* scan_*} north {dma_*}}
  readout_top {chains 2 partition_chains 14 max_layer M7 supply_layer M9 macros 5 channel 12.0
              south {mem*} north {dma_* reg_* core_clk cfg_clk core_rst_n cfg_rst_n}
              west {scan_en scan_in*} east {scan_out*}}
}
if {![dict exists $targets $level]} {
  puts "FAIL: no targets for level $level"
  exit 1
}
set target [dict get $targets $level]
set utilization_tolerance 5.0
set band_width 4.5

set failures 0
set passes 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  global passes
  puts "ok:   $message"
  incr passes
}

# Flow settings, as the level's config.mk and the shared common.mk give
# them; the level's own file wins. CHECK_CONFIG may name more files after
# the level's, which win in turn (a revision's own settings over A0's).
set settings {}
set config_files [list [file join [file dirname [lindex $::env(CHECK_CONFIG) 0]] .. common.mk] {*}$::env(CHECK_CONFIG)]
foreach path $config_files {
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $config
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL: cannot read $::env(CHECK_DEF): $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Routing layers
set max_layer [dict get $target max_layer]
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $max_layer} {
  pass "signal layers end at $max_layer"
} else {
  fail "MAX_ROUTING_LAYER should be $max_layer in $::env(CHECK_CONFIG)"
}
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer [dict get $target supply_layer]] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        incr high_pins
      }
    }
  }
}
if {$high_pins == 0} {
  pass "no signal pin above $max_layer"
} else {
  fail "$high_pins signal pin shapes above $max_layer"
}
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
        set supply_top [$layer getRoutingLevel]
      }
    }
  }
}
if {$supply_top == $supply_level} {
  pass "supply grid tops out on [dict get $target supply_layer]"
} else {
  fail "supply grid tops out on routing level $supply_top, not [dict get $target supply_layer]"
}

# Utilization: cells, taps and macros over the core, and the placement
# density that the flow sets from it
if {[dict exists $target utilization]} {
  set wanted [dict get $target utilization]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  if {abs($utilization - $wanted) <= $utilization_tolerance} {
    pass [format "utilization %.1f%% against %d%%" $utilization $wanted]
  } else {
    fail [format "utilization %.1f%% is over %.0f points from %d%%" $utilization $utilization_tolerance $wanted]
  }
  set density [expr {[dict exists $settings PLACE_DENSITY] ? [dict get $settings PLACE_DENSITY] : -1}]
  if {abs($density * 100.0 - $wanted) < 0.01} {
    pass "PLACE_DENSITY $density"
  } else {
    fail "PLACE_DENSITY is $density, not [expr {$wanted / 100.0}]"
  }
}

# Macros: count, unrotated, pins facing the core's middle, and for SRAMs a
# hold band along the pin edge
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    set pin [$iterm getBBox]
    set gaps [list \
      [list west [expr {[$pin xMin] - [$box xMin]}]] [list east [expr {[$box xMax] - [$pin xMax]}]] \
      [list south [expr {[$pin yMin] - [$box yMin]}]] [list north [expr {[$box yMax] - [$pin yMax]}]]]
    dict incr sums [lindex [lsort -integer -index 1 $gaps] 0 0]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set inst
}]
if {[llength $macros] == [dict get $target macros]} {
  pass "[llength $macros] macros"
} else {
  fail "[llength $macros] macros, not [dict get $target macros]"
}
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set soft_blockages [lmap blockage [$block getBlockages] {
  if {![$blockage isSoft]} { continue }
  $blockage getBBox
}]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient in {R0 MY MX R180}} {
    pass "$name unrotated ($orient)"
  } else {
    fail "$name is rotated ($orient)"
  }
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set side [pin_side $inst]
  set inward [expr {$middle_x < $core_middle_x ? "east" : "west"}]
  if {$side eq $inward} {
    pass "$name pins face inward ($side)"
  } else {
    fail "$name pins face $side, not inward ($inward)"
  }
  set covered 0
  foreach band $soft_blockages {
    set touches [expr {$side eq "east" ? abs([$band xMin] - [$box xMax]) <= 1 : abs([$band xMax] - [$box xMin]) <= 1}]
    if {$touches && [microns [$band getDX]] >= $band_width &&
        [$band yMin] <= [$box yMin] + $dbu && [$band yMax] >= [$box yMax] - $dbu} {
      set covered 1
    }
  }
  if {$covered} {
    pass "$name has a hold band along its pin edge"
  } else {
    fail "$name has no hold band of $band_width um along its pin edge"
  }
}

# Keep-outs: no cell within a macro's halo
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within the macro halos"
} else {
  fail "$intruders cells within the macro halos"
}

# Level-specific arrangement
proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
if {$level eq "formatter"} {
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  if {[llength $srams] == 2 && [pin_side [lindex $srams 0]] eq "east" && [pin_side [lindex $srams 1]] eq "west"} {
    pass "staging SRAMs face each other"
  } else {
    fail "staging SRAMs do not face each other"
  }
  foreach sram $srams {
    if {[$core yMax] - [[$sram getBBox] yMax] <= 2 * $dbu} {
      pass "[$sram getName] at the north edge"
    } else {
      fail "[$sram getName] is not at the north edge"
    }
  }
}
if {$level eq "readout_top"} {
  set slices [by_name [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "bank_slice"} { continue }
    set inst
  }]]
  set formatter [lindex [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "formatter"} { continue }
    set inst
  }] 0]
  set channel [dict get $target channel]
  set row_y [[[lindex $slices 0] getBBox] yMin]
  set order_ok 1
  for {set index 0} {$index < [llength $slices]} {incr index} {
    set box [[lindex $slices $index] getBBox]
    if {[$box yMin] != $row_y || [[lindex $slices $index] getOrient] ne "R0"} {
      set order_ok 0
    }
    if {$index > 0} {
      set gap [microns [expr {[$box xMin] - [[[lindex $slices [expr {$index - 1}]] getBBox] xMax]}]]
      if {$gap > 0 && $gap <= $channel} {
        pass [format "channel between slices %d and %d is %.2f um" [expr {$index - 1}] $index $gap]
      } else {
        fail [format "channel between slices %d and %d is %.2f um" [expr {$index - 1}] $index $gap]
      }
    }
  }
  if {$order_ok && [microns [expr {$row_y - [$core yMin]}]] < 20} {
    pass "slices in a row along the south edge, in name order west to east, R0"
  } else {
    fail "slices are not in one row along the south edge in R0"
  }
  set fbox [$formatter getBBox]
  set above [microns [expr {[$fbox yMin] - [[[lindex $slices 1] getBBox] yMax]}]]
  set middle [expr {([$fbox xMin] + [$fbox xMax]) / 2}]
  if {$above > 0 && $above <= $channel && $middle > [[[lindex $slices 1] getBBox] xMin] &&
      $middle < [[[lindex $slices 2] getBBox] xMax] &&
      [$fbox xMin] < [[[lindex $slices 1] getBBox] xMax] && [$fbox xMax] > [[[lindex $slices 2] getBBox] xMin]} {
    pass [format "formatter above slices 1 and 2, %.2f um channel" $above]
  } else {
    fail "formatter is not one channel above slices 1 and 2"
  }
}

# Pin sides
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  set gaps [list \
    [list west [expr {[$box xMin] - [$die xMin]}]] [list east [expr {[$die xMax] - [$box xMax]}]] \
    [list south [expr {[$box yMin] - [$die yMin]}]] [list north [expr {[$die yMax] - [$box yMax]}]]]
  return [lindex [lsort -integer -index 1 $gaps] 0 0]
}
foreach edge {south north west east} {
  if {![dict exists $target $edge]} {
    continue
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern [dict get $target $edge] {
      if {[string match $pattern $name]} {
        incr count
        if {[edge_of $bterm] ne $edge} {
          lappend wrong $name
        }
        break
      }
    }
  }
  if {$count > 0 && [llength $wrong] == 0} {
    pass "$count pins on the $edge edge"
  } else {
    fail "[llength $wrong] of $count pins off the $edge edge: [lrange $wrong 0 5]"
  }
}

# Scan: no flop without scan, and the chains from scan_in to scan_out
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
if {$plain_flops == 0} {
  pass "[llength $scan_flops] flops, all with scan"
} else {
  fail "$plain_flops flops without scan"
}

# Next element of a chain behind a net: the SI pins, the scan inputs of
# partitions and the scan outputs that it reaches through buffers and
# inverters, each with its inversions
proc chain_successors {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $pin]} {
        lappend found [list partition $iterm $inversions]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] \
          [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Each chain from its scan_in port. A partition's chain is held by that
# partition's own check, so the walk goes on from the partition's scan_out
# pin of the same bit and counts only the flops of this level. In the top
# these are the port flops, exactly one at each end, since every top port
# is registered next to its pin.
set chains 0
set partition_chains 0
set chained 0
set chain_clocks {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set ends_at ""
  set broken ""
  set clocks {}
  set through {}
  set before 0
  while {$length < 100000} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      if {$length > 0 || [llength $through] > 0} {
        set broken "[llength $next] successors after $length flops"
      }
      break
    }
    lassign [lindex $next 0] kind object extra
    incr inversions $extra
    if {$kind eq "port"} {
      set ends_at $object
      break
    }
    if {$kind eq "partition"} {
      set pin [[$object getMTerm] getName]
      set partition [$object getInst]
      if {[llength $through] > 0} {
        set broken "a second partition at [$partition getName]/$pin"
        break
      }
      set through "[$partition getName]/$pin"
      set before $length
      set out_pin [$partition findITerm [string map {scan_in scan_out} $pin]]
      if {$out_pin eq "NULL" || [$out_pin getNet] eq "NULL"} {
        set broken "[$partition getName] has no connected [string map {scan_in scan_out} $pin]"
        break
      }
      set net [$out_pin getNet]
      continue
    }
    incr length
    dict set clocks [clock_port [[$object findITerm CLK] getNet]] 1
    set net [[$object findITerm QN] getNet]
  }
  if {$broken ne ""} {
    fail "chain from [$bterm getName] breaks: $broken"
    continue
  }
  if {$ends_at eq "" || ($length == 0 && [llength $through] == 0)} {
    continue
  }
  incr chained $length
  if {[dict size $clocks] == 1 && ![dict exists $clocks none]} {
    if {[llength $through] == 0} {
      dict set chain_clocks [dict keys $clocks] 1
    }
  } else {
    fail "chain [$bterm getName] runs on clocks [dict keys $clocks]"
  }
  if {[llength $through] > 0} {
    incr partition_chains
    set after [expr {$length - $before}]
    if {$before == 1 && $after == 1} {
      pass "chain [$bterm getName] to $ends_at through $through, one port flop at each end"
    } else {
      fail "chain [$bterm getName] to $ends_at through $through has $before flops before and $after after the partition, not one each"
    }
  } else {
    incr chains
  }
  # Every flop gives its value out inverted on QN
  if {($length + $inversions) % 2 == 0} {
    pass "chain [$bterm getName] to $ends_at: $length flops of this level, ends true"
  } else {
    fail "chain [$bterm getName] to $ends_at: $length flops and $inversions inversions, ends inverted"
  }
}
if {$chains == [dict get $target chains]} {
  pass "$chains scan chains of this level's own flops"
} else {
  fail "$chains scan chains of this level's own flops, not [dict get $target chains]"
}
set wanted_partition_chains [expr {[dict exists $target partition_chains] ? [dict get $target partition_chains] : 0}]
set partition_inputs 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[string match scan_in* [[$iterm getMTerm] getName]]} {
      incr partition_inputs
    }
  }
}
if {$wanted_partition_chains > 0 || $partition_inputs > 0} {
  if {$partition_chains == $wanted_partition_chains} {
    pass "$partition_chains scan chains through partitions"
  } else {
    fail "$partition_chains scan chains through partitions, not $wanted_partition_chains"
  }
  if {$partition_chains == $partition_inputs} {
    pass "every partition scan input is on a chain"
  } else {
    fail "[expr {$partition_inputs - $partition_chains}] partition scan inputs are on no chain"
  }
}
# The top has one chain of its own on each clock
if {$level ne "readout_top" || [dict size $chain_clocks] == $chains} {
  pass "own chains on the clocks [dict keys $chain_clocks]"
} else {
  fail "[dict size $chain_clocks] clocks for $chains own chains, not one chain per clock"
}
if {$chained == [llength $scan_flops]} {
  pass "every scan flop is on a chain"
} else {
  fail "[expr {[llength $scan_flops] - $chained}] scan flops are on no chain"
}

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
