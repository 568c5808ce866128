# Scan chains stitched again by clock leaf, after the clock tree

# The procs keep to a namespace of their own, since A0's scripts define
# procs of the same names.
namespace eval scan_leaves {
  variable dbu 1000
}

proc scan_leaves::is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_leaves::is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_leaves::is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_leaves::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_leaves::load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc scan_leaves::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_leaves::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# Next chain elements behind a net, through buffers and inverters: scan
# inputs of flops, scan inputs of partitions and scan_out ports. Each comes
# with its inversions and the repeaters on the way.
proc scan_leaves::successors {net} {
  set found {}
  set queue [list [list $net 0 {}]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions cells
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_flop $inst]} {
        lappend found [list flop $iterm $inversions $cells]
      } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $pin]} {
        lappend found [list partition $iterm $inversions $cells]
      } elseif {$pin eq "A" && [is_repeater $inst]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + [is_inverter $inst]}] \
          [concat $cells [list $inst]]]
      }
    }
  }
  return $found
}

# Clock port behind a flop's clock pin, through the tree and clock gates
proc scan_leaves::clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan leaves: no clock port behind [$inst getName]"
}

# One chain from its scan_in port to its scan_out port: the flops and
# partitions on it, and the hop into each element and into the port
proc scan_leaves::trace {bterm} {
  set net [$bterm getNet]
  set elements {}
  set hops {}
  while {[llength $elements] < 1000000} {
    set next [successors $net]
    if {[llength $next] != 1} {
      error "scan leaves: [llength $next] successors after [llength $elements] elements of the chain from [$bterm getName]"
    }
    lassign [lindex $next 0] kind terminal inversions cells
    lappend hops [dict create from $net to $terminal inversions $inversions cells $cells]
    if {$kind eq "port"} {
      return [dict create in [$bterm getName] out [$terminal getName] elements $elements hops $hops]
    }
    set inst [$terminal getInst]
    lappend elements [list $kind $inst]
    if {$kind eq "partition"} {
      set pin [[$terminal getMTerm] getName]
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    } else {
      set net [output_net $inst QN]
    }
  }
  error "scan leaves: the chain from [$bterm getName] does not end"
}

proc scan_leaves::chain_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] && [$bterm getNet] ne "NULL"} {
      lappend ports [list $bit $bterm]
    }
  }
  return [lmap pair [lsort -integer -index 0 $ports] {lindex $pair 1}]
}

# Whether a net reaches a pin of the flop other than SI through buffers:
# at the top every scan port is registered by its pin, and the chain's
# first and last flops are those port flops, which stay where they are
proc scan_leaves::registered_by_port {net flop} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $flop && [[$iterm getMTerm] getName] ne "SI"} {
        return 1
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# The pin where the last flop's value leaves for the chain's end: walking
# back from the end, the last pin whose path to the end serves nothing
# else. Returns the pin and the inversions between it and the end.
proc scan_leaves::end_anchor {terminal last} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$terminal getNet]
    set driver [driver $net]
    if {$driver eq "NULL" || [$driver getInst] eq $last || [load_count $net] != 1} {
      return [list $terminal $inversions]
    }
    set cell [$driver getInst]
    if {![is_repeater $cell]} {
      return [list $terminal $inversions]
    }
    incr inversions [is_inverter $cell]
    set terminal [$cell findITerm A]
  }
  return [list $terminal $inversions]
}

# A chain's stitched part: its flops, the net that feeds the first and the
# pin that takes the last, and the inversions between those two ends
proc scan_leaves::stitched_part {chain} {
  set elements [dict get $chain elements]
  set hops [dict get $chain hops]
  if {[lsearch -index 0 $elements partition] >= 0 || [llength $elements] == 0} {
    return {}
  }
  set first_hop 0
  set last_hop [expr {[llength $hops] - 1}]
  set first_flop [lindex $elements 0 1]
  if {[registered_by_port [[[ord::get_db_block] findBTerm [dict get $chain in]] getNet] $first_flop]} {
    set elements [lrange $elements 1 end-1]
    incr first_hop
    incr last_hop -1
  }
  if {[llength $elements] == 0} {
    return {}
  }
  set members [lmap element $elements {lindex $element 1}]
  set start [[[lindex $members 0] findITerm SI] getNet]
  set end_hop [lindex $hops $last_hop]
  lassign [end_anchor [dict get $end_hop to] [lindex $members end]] end end_inversions
  set inversions [expr {[llength $members] + [dict get $end_hop inversions] - $end_inversions}]
  set cells {}
  foreach hop [lrange $hops [expr {$first_hop + 1}] [expr {$last_hop - 1}]] {
    incr inversions [dict get $hop inversions]
    lappend cells {*}[dict get $hop cells]
  }
  return [dict create members $members start $start end $end inversions $inversions cells $cells \
    clock [clock_of [lindex $members 0]]]
}

# Leaf of a flop: the net on its clock pin, behind the tree's last buffer
# or a clock gate
proc scan_leaves::leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc scan_leaves::median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Band height: the median height of the leaves, within 10 to 20 um. With
# bands about one leaf high, the leaves of a band stand in one file, so
# that each hop between leaves goes to a neighbour. Lower bands cut leaves
# across two bands, higher ones let the order swing between leaves that
# stand above one another.
proc scan_leaves::band_height {leaves} {
  variable dbu
  if {[info exists ::env(SCAN_LEAF_BAND)]} {
    return [expr {round($::env(SCAN_LEAF_BAND) * $dbu)}]
  }
  set heights {}
  dict for {leaf flops} $leaves {
    set ys [lmap flop $flops {lindex [centre $flop] 1}]
    lappend heights [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return [expr {round(min(20.0 * $dbu, max(10.0 * $dbu, [median $heights])))}]
}

# Nearest of a list of flops to a point
proc scan_leaves::nearest {flops x y} {
  set best {}
  foreach flop $flops {
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $flop $distance]
    }
  }
  return [lindex $best 0]
}

# Flops of one clock in chain order from a starting point (x y)
proc scan_leaves::order {flops x y} {
  variable band
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [leaf_of $flop] $flop
  }
  set band [band_height $leaves]

  # Bands are counted from the die edge nearer the start, and the first
  # one runs away from the nearer side
  set die [[ord::get_db_block] getDieArea]
  set from_north [expr {[$die yMax] - $y < $y - [$die yMin]}]
  set eastward [expr {$x - [$die xMin] < [$die xMax] - $x}]
  set keyed {}
  dict for {leaf members} $leaves {
    set xs [lmap flop $members {lindex [centre $flop] 0}]
    set ys [lmap flop $members {lindex [centre $flop] 1}]
    set leaf_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set leaf_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set depth [expr {$from_north ? [$die yMax] - $leaf_y : $leaf_y - [$die yMin]}]
    set row [expr {int($depth / $band)}]
    set along [expr {($row % 2 == 0) == $eastward ? $leaf_x : -$leaf_x}]
    lappend keyed [list $row $along $leaf]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  # Within a leaf, from the flop nearest the last one, each time to the
  # nearest flop left, then shortened towards the next leaf
  set result {}
  for {set index 0} {$index < [llength $keyed]} {incr index} {
    set left [dict get $leaves [lindex $keyed $index 2]]
    set path {}
    while {[llength $left]} {
      set flop [nearest $left $x $y]
      lappend path $flop
      lassign [centre $flop] x y
      set left [lsearch -all -inline -not -exact $left $flop]
    }
    set exit {}
    if {$index + 1 < [llength $keyed]} {
      set exit [leaf_centre [dict get $leaves [lindex $keyed [expr {$index + 1}] 2]]]
    }
    if {[llength $result]} {
      set entry [centre [lindex $result end]]
    } else {
      set entry [centre [lindex $path 0]]
    }
    set path [shorten $path $entry $exit]
    lappend result {*}$path
    lassign [centre [lindex $path end]] x y
  }
  return $result
}

proc scan_leaves::leaf_centre {flops} {
  set xs [lmap flop $flops {lindex [centre $flop] 0}]
  set ys [lmap flop $flops {lindex [centre $flop] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

# Open path through a leaf's flops from a fixed entry point, with the
# segment reversals (2-opt) that shorten it, the way on to the next leaf
# counted in
proc scan_leaves::shorten {path entry exit} {
  set count [llength $path]
  if {$count < 3} {
    return $path
  }
  set points [lmap flop $path {centre $flop}]
  set ends [expr {[llength $exit] ? 1 : 0}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set better 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set before [expr {$i == 0 ? $entry : [lindex $points [expr {$i - 1}]]}]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        if {$j == $count - 1 && !$ends} {
          set after {}
        } elseif {$j == $count - 1} {
          set after $exit
        } else {
          set after [lindex $points [expr {$j + 1}]]
        }
        set first [lindex $points $i]
        set last [lindex $points $j]
        set old [distance $before $first]
        set new [distance $before $last]
        if {[llength $after]} {
          set old [expr {$old + [distance $last $after]}]
          set new [expr {$new + [distance $first $after]}]
        }
        if {$new < $old} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
            [lrange $points [expr {$j + 1}] end]]
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] \
            [lrange $path [expr {$j + 1}] end]]
          set better 1
        }
      }
    }
    if {!$better} {
      break
    }
  }
  return $path
}

proc scan_leaves::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_leaves::leaf_changes {members} {
  set changes 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[leaf_of [lindex $members $index]] ne [leaf_of [lindex $members [expr {$index - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

proc scan_leaves::hop_length {members} {
  variable dbu
  set length 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    lassign [centre [lindex $members $index]] x1 y1
    lassign [centre [lindex $members [expr {$index - 1}]]] x0 y0
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [expr {$length / double($dbu)}]
}

# Every chain traced from its scan_in port, by bit
proc scan_leaves::all_chains {} {
  set chains {}
  foreach bterm [chain_ports] {
    lappend chains [trace $bterm]
  }
  return $chains
}

# Flops per chain and the parity of each whole chain, for the check
proc scan_leaves::summary {chains} {
  set result {}
  foreach chain $chains {
    set inversions 0
    foreach hop [dict get $chain hops] {
      incr inversions [dict get $hop inversions]
    }
    set flops [lmap element [dict get $chain elements] {
      if {[lindex $element 0] ne "flop"} { continue }
      lindex $element 1
    }]
    dict set result [dict get $chain in] [dict create out [dict get $chain out] \
      flops [lsort [lmap flop $flops {$flop getName}]] \
      parity [expr {([llength $flops] + $inversions) % 2}]]
  }
  return $result
}

# Placement stitched every chain by location before the tree existed, so
# many hops join flops under different leaf buffers and hold repair pads
# them. Here each chain is traced from its start to its end and its flops
# are taken off it. The flops of one clock are ordered leaf by leaf, the
# leaves in bands that run west to east and east to west in turn, and that
# order is cut into the clock's chains again in equal lengths. A chain
# keeps its ends (the net that fed its first scan input and the pin that
# took its last output), and a chain through a partition is left alone.
proc scan_leaves::restitch {} {
  variable dbu
  variable band
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]

  # Chains as placement stitched them
  set chains [all_chains]
  set before [summary $chains]
  set parts {}
  set domains {}
  foreach chain $chains {
    set part [stitched_part $chain]
    if {![llength $part]} {
      continue
    }
    dict set part in [dict get $chain in]
    dict set part out [dict get $chain out]
    dict set part old_changes [leaf_changes [dict get $part members]]
    dict set part old_length [hop_length [dict get $part members]]
    lappend parts $part
    dict lappend domains [dict get $part clock] [expr {[llength $parts] - 1}]
  }
  if {![llength $parts]} {
    error "scan leaves: no chain of this level's own flops"
  }

  # Take them apart: every scan input of the old members comes off, and
  # the buffers that then drive nothing go
  set removed 0
  foreach part $parts {
    foreach flop [dict get $part members] {
      [$flop findITerm SI] disconnect
    }
    set end [dict get $part end]
    $end disconnect
  }
  set pending {}
  foreach part $parts {
    lappend pending {*}[lmap cell [dict get $part cells] {$cell getName}]
  }
  while {[llength $pending]} {
    set next {}
    foreach name [lsort -unique $pending] {
      set cell [$block findInst $name]
      if {$cell eq "NULL"} {
        continue
      }
      set output [[$cell findITerm Y] getNet]
      if {$output ne "NULL" && [load_count $output] > 0} {
        continue
      }
      set input [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      incr removed
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      if {$input ne "NULL" && [load_count $input] == 0} {
        set driver [driver $input]
        if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
          lappend next [[$driver getInst] getName]
        }
      }
    }
    set pending $next
  }

  # Each clock's flops in leaf order, cut into its chains in equal lengths
  foreach clock [lsort [dict keys $domains]] {
    set own [dict get $domains $clock]
    set flops {}
    foreach index $own {
      lappend flops {*}[dict get [lindex $parts $index] members]
    }
    set first [lindex $parts [lindex $own 0]]
    set start_driver [driver [dict get $first start]]
    if {$start_driver ne "NULL"} {
      lassign [centre [$start_driver getInst]] x y
    } else {
      set box [[lindex [[dict get $first start] getBTerms] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set order [order $flops $x $y]
    set count [llength $own]
    set share [expr {[llength $order] / $count}]
    set extra [expr {[llength $order] % $count}]
    set position 0
    foreach index $own {
      set length [expr {$share + ([lsearch -exact $own $index] < $extra ? 1 : 0)}]
      set members [lrange $order $position [expr {$position + $length - 1}]]
      incr position $length
      set part [lindex $parts $index]

      # Shift path: the old start net, QN of each flop into SI of the next,
      # then the old end pin, with an inverter where the count of
      # inversions between the ends changes parity
      set previous [dict get $part start]
      foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
      }
      set end [dict get $part end]
      if {([llength $members] - [dict get $part inversions]) % 2 != 0} {
        set name "scan_leaves_[string map {[ _ ] {}} [dict get $part in]]_end"
        set cell [odb::dbInst_create $block $inverter $name]
        [$cell findITerm A] connect $previous
        set previous [odb::dbNet_create $block "${name}_out"]
        [$cell findITerm Y] connect $previous
        set box [[lindex $members end] getBBox]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
      }
      $end connect $previous
      utl::info FLW 940 [format "Scan leaves: chain %s to %s on %s, %d flops, %d hops change leaf (%d before), hops %.0f um (%.0f before)" \
        [dict get $part in] [dict get $part out] $clock [llength $members] [leaf_changes $members] \
        [dict get $part old_changes] [hop_length $members] [dict get $part old_length]]
    }
  }
  utl::info FLW 941 [format "Scan leaves: bands of %.1f um, %d repeaters of the old hops removed" \
    [expr {$band / double($dbu)}] $removed]

  # Check: the same chains between the same ports, each with the same
  # flops in all and the same parity
  set after [summary [all_chains]]
  if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
    error "scan leaves: chains from [dict keys $before] before, from [dict keys $after] after"
  }
  set old_flops {}
  set new_flops {}
  dict for {port old} $before {
    set new [dict get $after $port]
    if {[dict get $old out] ne [dict get $new out]} {
      error "scan leaves: chain from $port ends at [dict get $new out], not [dict get $old out]"
    }
    if {[dict get $old parity] != [dict get $new parity]} {
      error "scan leaves: chain from $port changed its polarity"
    }
    lappend old_flops {*}[dict get $old flops]
    lappend new_flops {*}[dict get $new flops]
  }
  if {[lsort $old_flops] ne [lsort $new_flops] || [llength [lsort -unique $new_flops]] != [llength $new_flops]} {
    error "scan leaves: [llength $new_flops] flops on the chains after, [llength $old_flops] before, or one on two chains"
  }
}
