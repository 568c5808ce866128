# Scan chains stitched by location after a first global placement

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

# Scan ports that no chain uses yet, in bit order. Each pair gets one
# chain.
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
set chain_count [llength $free_inputs]
if {$chain_count == 0 || $chain_count != [llength $free_outputs]} {
  error "scan: $chain_count free scan inputs against [llength $free_outputs] free scan outputs"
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

# Flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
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
set domain_names [lsort [dict keys $domains]]
if {[llength $domain_names] > $chain_count} {
  error "scan: [llength $domain_names] clocks but only $chain_count chains"
}

# Chains for each clock: one each when they match, else in proportion to
# the flop count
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

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in an even number of columns (or rows, for pins on the
# west or east edge), so that the chain returns to the edge it started at
proc snake {flops edge band_dbu} {
  set upright [expr {$edge in {north south}}]
  set along [expr {$upright ? 0 : 1}]
  set across [expr {$upright ? 1 : 0}]
  set placed [lsort -integer -index 1 [lmap inst $flops {
    list $inst {*}[inst_center $inst]}]]
  if {!$upright} {
    set placed [lsort -integer -index 2 $placed]
  }
  set low [lindex $placed 0 [expr {$along + 1}]]
  set high [lindex $placed end [expr {$along + 1}]]
  set columns [expr {max(2, 2 * round(($high - $low) / (2.0 * $band_dbu)))}]
  set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
  set order {}
  set start_high [expr {$edge in {north east}}]
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set downward [expr {($column % 2 == 0) == $start_high}]
    set sorted [lsort -integer [expr {$downward ? "-decreasing" : "-increasing"}] \
      -index [expr {$across + 1}] $slice]
    lappend order {*}[lmap item $sorted {lindex $item 0}]
  }
  return $order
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

set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
set band_dbu [expr {10 * $dbu_per_micron}]
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
set chain_index 0
foreach clock $domain_names {
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {
    list $inst {*}[inst_center $inst]}]]
  set flops [lmap item $flops {lindex $item 0}]
  set parts [dict get $share $clock]
  set per_chain [expr {int(ceil([llength $flops] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $flops [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    set scan_in [lindex $free_inputs $chain_index]
    set scan_out [lindex $free_outputs $chain_index]
    set order [snake $members [pin_edge $scan_in] $band_dbu]

    # Shift path: scan_in, then QN of each flop into SI of the next
    set previous [$scan_in getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The tie cell that held scan_out low goes, with its buffers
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

    # Every flop inverts, so a chain of odd length ends in an inverter and
    # scan_out carries the value that was shifted in
    if {[llength $order] % 2 == 1} {
      set end_inverter [odb::dbInst_create $block $inverter "scan_chain${chain_index}_end"]
      [$end_inverter findITerm A] connect $previous
      [$end_inverter findITerm Y] connect $out_net
      set last_box [[lindex $order end] getBBox]
      $end_inverter setLocation [$last_box xMin] [$last_box yMin]
      $end_inverter setPlacementStatus PLACED
    } else {
      $scan_out connect $previous
      odb::dbNet_destroy $out_net
    }
    utl::info FLW 902 "Scan: chain $chain_index on $clock from [$scan_in getName] to\
      [$scan_out getName], [llength $order] flops"
    incr chain_index
  }
}
