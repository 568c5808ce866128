# Scan port flops fixed by their pins and scan chains stitched by location,
# after a first global placement

set block [ord::get_db_block]

# First global placement, without timing, so that every flop has a place
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A scan output that no chain drives yet is held low by a tie cell, maybe
# behind buffers. Returns whether the port is free, and those cells.
proc tie_behind {net} {
  set cells {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list 1 $cells]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match TIE* $master]} {
      return [list 1 $cells]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list 0 {}]
}

# Input pins and output ports that a net reaches through buffers and
# inverters, each with the inversions on the way
proc reached {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + [string match INV* $master]}]]
        }
      } else {
        lappend found [list pin $iterm $inversions]
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "none"
    }
  }
  return "none"
}

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    [list west [expr {[$box xMin] - [$die xMin]}]] \
    [list east [expr {[$die xMax] - [$box xMax]}]] \
    [list south [expr {[$box yMin] - [$die yMin]}]] \
    [list north [expr {[$die yMax] - [$box yMax]}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops that no chain holds yet, by clock
proc open_flops {skip} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $skip} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
  if {[dict exists $domains none]} {
    error "scan: [llength [dict get $domains none]] flops have no clock port behind them"
  }
  return $domains
}

# Flops of one clock split into parts, west to east
proc split_flops {flops parts} {
  set flops [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[inst_center $inst]}]]
  set flops [lmap item $flops {lindex $item 0}]
  set per_chain [expr {max(1, int(ceil([llength $flops] / double($parts))))}]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $flops [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
  }
  return $result
}

# Flop whose output drives a net through buffers and inverters
proc flop_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Fixes a cell on the free site nearest a point (database units). The
# spans of taps, end caps and cells fixed before it, by row, block sites.
proc fix_near {flop pin_x pin_y blocked_name} {
  upvar 1 $blocked_name blocked
  set width [[$flop getMaster] getWidth]
  set rows [lsort -integer -index 0 [lmap row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row
  }]]
  set best {}
  foreach item $rows {
    lassign $item row_distance row
    if {[llength $best] && $row_distance >= [lindex $best 0]} {
      break
    }
    set box [$row getBBox]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    set taken [expr {[dict exists $blocked [$box yMin]] ? [dict get $blocked [$box yMin]] : {}}]
    set nearest [expr {max(0, min($sites - 1, ($pin_x - [$box xMin]) / $spacing))}]
    for {set step 0} {$step < $sites} {incr step} {
      set cost [expr {$row_distance + ($step - 1) * $spacing}]
      if {[llength $best] && $cost >= [lindex $best 0]} {
        break
      }
      set found 0
      foreach site [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
        set x [expr {[$box xMin] + $site * $spacing}]
        if {$site < 0 || $x + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {$row_distance + abs($x + $width / 2 - $pin_x)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row $x]
          }
          set found 1
        }
      }
      if {$found} {
        break
      }
    }
  }
  if {![llength $best]} {
    error "scan: no free site for [$flop getName] near ($pin_x, $pin_y)"
  }
  lassign $best cost row x
  set y [[$row getBBox] yMin]
  $flop setOrient [$row getOrient]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  dict lappend blocked $y [list $x [expr {$x + $width}]]
}

# Fixes a flop on the free site nearest a pin
proc fix_by_pin {flop bterm blocked_name} {
  upvar 1 $blocked_name blocked
  set pin [$bterm getBBox]
  fix_near $flop [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] blocked
}

# Scan port flops by their pins
# Each scan port flop has a short net to its pin and a long one across the
# die, so the placer may leave it anywhere between the two, and the port's
# budget is lost where it does. Each is therefore fixed on the free site
# nearest its pin before timing-driven placement.
set port_flops {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match scan_in* $name] && [$bterm getNet] ne "NULL"} {
    foreach item [reached [$bterm getNet]] {
      lassign $item kind iterm
      if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend port_flops [list [$iterm getInst] $bterm]
      }
    }
  }
  if {[string match scan_out* $name] && [$bterm getNet] ne "NULL"} {
    set flop [flop_behind [$bterm getNet]]
    if {$flop ne "NULL"} {
      lappend port_flops [list $flop $bterm]
    }
  }
}
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
if {[llength $port_flops]} {
  foreach pair $port_flops {
    fix_by_pin {*}$pair blocked
  }
  utl::info FLW 905 "Scan: [llength $port_flops] scan port flops fixed by their pins"
}

# Spare groups, whose flops the chains below take up
set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(FLOW_DIR)/floorplan_procs.tcl
source $::env(FLOW_DIR)/spares.tcl

# Chain ends
# A chain runs either from the output of a port flop by a scan_in pin into
# the scan input of the port flop by its scan_out pin (the top, where the
# RTL registers every scan port), or between a scan_in port that drives
# nothing and a scan_out port held low by a tie cell (the partitions).
set chains {}
set tails {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach item [reached [$bterm getNet]] {
    lassign $item kind head_pin head_inversions
    if {$kind ne "pin" || [[$head_pin getMTerm] getName] ne "SI"} {
      continue
    }
    set head [$head_pin getInst]
    set start [[$head findITerm QN] getNet]
    foreach next [reached $start] {
      lassign $next kind tail_pin
      if {$kind ne "pin" || [[$tail_pin getMTerm] getName] ne "D"} {
        continue
      }
      set tail [$tail_pin getInst]
      if {![string match SDFH* [[$tail getMaster] getName]] || [[$tail findITerm SI] getNet] ne "NULL"} {
        continue
      }
      set outputs [lmap out [reached [[$tail findITerm QN] getNet]] {
        if {[lindex $out 0] ne "port"} { continue }
        set out
      }]
      if {[llength $outputs] != 1} {
        error "scan: port flop [$tail getName] drives [llength $outputs] ports"
      }
      lassign [lindex $outputs 0] kind scan_out out_inversions
      set clock [clock_root [[$head findITerm CLK] getNet]]
      if {$clock ne [clock_root [[$tail findITerm CLK] getNet]]} {
        error "scan: port flops [$head getName] and [$tail getName] are on different clocks"
      }
      lappend tails $tail
      # The head and the tail each invert once on QN
      lappend chains [dict create clock $clock in [$bterm getName] out [$scan_out getName] \
        start $start start_edge [pin_edge $bterm] end_edge [pin_edge $scan_out] \
        tail $tail inversions [expr {$head_inversions + 2 + $out_inversions}] members {}]
    }
  }
}

# Scan ports that no chain uses yet, in bit order
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[regexp {^scan_in\[(\d+)\]$} $name -> bit] && [net_loads $net] == 0} {
    lappend free_inputs [list $bit $bterm]
  }
  if {[regexp {^scan_out\[(\d+)\]$} $name -> bit] && [lindex [tie_behind $net] 0]} {
    lappend free_outputs [list $bit $bterm]
  }
}
set free_inputs [lmap pair [lsort -integer -index 0 $free_inputs] {lindex $pair 1}]
set free_outputs [lmap pair [lsort -integer -index 0 $free_outputs] {lindex $pair 1}]
if {[llength $free_inputs] != [llength $free_outputs]} {
  error "scan: [llength $free_inputs] free scan inputs against [llength $free_outputs] free scan outputs"
}

set domains [open_flops $tails]
set domain_names [lsort [dict keys $domains]]
if {[llength $chains] > 0} {
  # Chains between port flops: each takes the flops of its own clock
  if {[llength $free_inputs] > 0} {
    error "scan: [llength $free_inputs] free scan ports beside the chains between port flops"
  }
  foreach clock $domain_names {
    set own {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
      if {[dict get [lindex $chains $index] clock] eq $clock} {
        lappend own $index
      }
    }
    if {[llength $own] == 0} {
      error "scan: [llength [dict get $domains $clock]] flops on $clock, but no chain of that clock"
    }
    foreach index $own part [split_flops [dict get $domains $clock] [llength $own]] {
      lset chains $index [dict replace [lindex $chains $index] members $part]
    }
  }
} else {
  # Free ports: one chain each for the clocks when they match, else in
  # proportion to the flop count
  set chain_count [llength $free_inputs]
  if {$chain_count == 0} {
    error "scan: no free scan ports and no port flops to stitch between"
  }
  if {[llength $domain_names] > $chain_count} {
    error "scan: [llength $domain_names] clocks but only $chain_count chains"
  }
  set share {}
  if {[llength $domain_names] == $chain_count} {
    foreach clock $domain_names {
      dict set share $clock 1
    }
  } else {
    set flop_total 0
    dict for {clock flops} $domains {
      incr flop_total [llength $flops]
    }
    set chains_left $chain_count
    foreach clock $domain_names {
      set wanted [expr {max(1, round(double($chain_count) * [llength [dict get $domains $clock]] / $flop_total))}]
      if {$clock eq [lindex $domain_names end]} {
        set wanted $chains_left
      }
      dict set share $clock $wanted
      incr chains_left -$wanted
    }
  }
  set chain_index 0
  foreach clock $domain_names {
    foreach part [split_flops [dict get $domains $clock] [dict get $share $clock]] {
      set scan_in [lindex $free_inputs $chain_index]
      set scan_out [lindex $free_outputs $chain_index]
      lappend chains [dict create clock $clock in [$scan_in getName] out [$scan_out getName] \
        start [$scan_in getNet] start_edge [pin_edge $scan_in] end_edge [pin_edge $scan_out] \
        port $scan_out inversions 0 members $part]
      incr chain_index
    }
  }
}

# Orders flops in bands across the chain's start edge, alternating in
# direction: an even number of bands when the chain ends on the edge it
# started at, an odd number when it ends on the opposite edge
proc snake {flops start_edge end_edge band_dbu} {
  if {[llength $flops] == 0} {
    return {}
  }
  set upright [expr {$start_edge in {north south}}]
  set along [expr {$upright ? 0 : 1}]
  set across [expr {$upright ? 1 : 0}]
  set placed [lsort -integer -index 1 [lmap inst $flops {
    list $inst {*}[inst_center $inst]}]]
  if {!$upright} {
    set placed [lsort -integer -index 2 $placed]
  }
  set low [lindex $placed 0 [expr {$along + 1}]]
  set high [lindex $placed end [expr {$along + 1}]]
  set opposite [dict get {west east east west south north north south} $start_edge]
  if {$end_edge eq $opposite} {
    set columns [expr {max(1, 2 * round(($high - $low) / (2.0 * $band_dbu)) + 1)}]
  } else {
    set columns [expr {max(2, 2 * round(($high - $low) / (2.0 * $band_dbu)))}]
  }
  set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
  set order {}
  set start_high [expr {$start_edge in {north east}}]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set downward [expr {($column % 2 == 0) == $start_high}]
    set sorted [lsort -integer [expr {$downward ? "-decreasing" : "-increasing"}] \
      -index [expr {$across + 1}] $slice]
    lappend order {*}[lmap item $sorted {lindex $item 0}]
  }
  return $order
}

set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
set band_dbu [expr {10 * $dbu_per_micron}]
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
set chain_index 0
foreach chain $chains {
  set order [snake [dict get $chain members] [dict get $chain start_edge] [dict get $chain end_edge] $band_dbu]

  # Shift path: the start net, then QN of each flop into SI of the next
  set previous [dict get $chain start]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Every flop inverts, so a chain with an odd count of inversions gets an
  # inverter at its end, and scan_out carries the value that was shifted in
  set end_inverter NULL
  if {([llength $order] + [dict get $chain inversions]) % 2 == 1} {
    set end_inverter [odb::dbInst_create $block $inverter "scan_chain${chain_index}_end"]
    [$end_inverter findITerm A] connect $previous
    if {[llength $order]} {
      set last_box [[lindex $order end] getBBox]
    } else {
      set last_box [[dict get $chain tail] getBBox]
    }
    $end_inverter setLocation [$last_box xMin] [$last_box yMin]
    $end_inverter setPlacementStatus PLACED
  }

  if {[dict exists $chain tail]} {
    # Into the port flop by the scan_out pin
    set tail_input [[dict get $chain tail] findITerm SI]
    if {$end_inverter ne "NULL"} {
      # The net is named apart from the inverter: a netlist that names an
      # instance and a net alike is refused by netlist readers
      set previous [odb::dbNet_create $block "scan_chain${chain_index}_end_out"]
      [$end_inverter findITerm Y] connect $previous
    }
    $tail_input connect $previous
  } else {
    # The tie cell that held scan_out low goes, with its buffers
    set scan_out [dict get $chain port]
    set out_net [$scan_out getNet]
    foreach cell [lindex [tie_behind $out_net] 1] {
      set output [lindex [lmap iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { set iterm } else { continue }}] 0]
      set net [$output getNet]
      if {$net ne $out_net && ([net_loads $net] > 0 || [llength [$net getBTerms]] > 0)} {
        break
      }
      odb::dbInst_destroy $cell
      if {$net ne $out_net && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    if {$end_inverter ne "NULL"} {
      [$end_inverter findITerm Y] connect $out_net
    } else {
      $scan_out connect $previous
      odb::dbNet_destroy $out_net
    }
  }
  utl::info FLW 902 "Scan: chain $chain_index on [dict get $chain clock] from [dict get $chain in] to\
    [dict get $chain out], [llength $order] flops"
  incr chain_index
}
