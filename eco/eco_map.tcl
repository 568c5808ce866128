# Metal-only ECO on spare cells, shared by the B1 scripts of every level

# Registers by their RTL name: synthesis keeps it and appends the kind of
# flop after a dollar sign
proc eco_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first {$} $name]
    if {$cut > 0} {
      dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
  }
  return $registers
}

proc eco_register {name} {
  if {![dict exists $::eco_registers $name]} {
    error "ECO: no register $name in the database"
  }
  return [dict get $::eco_registers $name]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc eco_microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Patch netlist
# Ports, cells with their pins, and assignments, from the flat structural
# Verilog that synthesis writes
proc eco_read_patch {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text

  set patch [dict create inputs {} outputs {} cells {} assigns {}]
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction high low names]} {
      foreach name [split $names ","] {
        set name [string trim $name]
        if {$high eq ""} {
          dict lappend patch ${direction}s $name
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict lappend patch ${direction}s "$name\[$bit\]"
          }
        }
      }
    } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
      dict lappend patch assigns [list $left $right]
    } elseif {[regexp {^(\w+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
      if {$master in {module wire}} {
        continue
      }
      set pins {}
      foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()\s]+)\s*\)} $body] {
        dict set pins $pin $net
      }
      dict set patch cells $name [dict create master $master pins $pins]
    }
  }
  return $patch
}

# Spare cells
# A spare is unused while every input is on its group's tie net and, for
# a gate, nothing reads its output
proc eco_tie_net {inst} {
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  return [[ord::get_db_block] findNet ${group}_lo]
}

proc eco_spare_unused {inst} {
  set tie [eco_tie_net $inst]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set name [$mterm getName]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$name in {SE SI CLK}} {
        continue
      }
      if {$net eq "NULL" || $net ne $tie} {
        return 0
      }
    } elseif {[string match spare_*_flop* [$inst getName]]} {
      continue
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc eco_spares {master_name} {
  if {![info exists ::eco_spare_cells]} {
    set ::eco_spare_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_g* [$inst getName]]} {
        lappend ::eco_spare_cells $inst
      }
    }
  }
  set spares {}
  foreach inst $::eco_spare_cells {
    if {[[$inst getMaster] getName] eq $master_name
        && ![dict exists $::eco_taken [$inst getName]] && [eco_spare_unused $inst]} {
      lappend spares $inst
    }
  }
  return $spares
}

proc eco_nearest {spares x y} {
  set best {}
  foreach inst $spares {
    lassign [eco_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return $best
}

# The clock port behind a clock pin, through the tree's buffers and gates
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Mean of a list of points, and the mean place of a list of instances
proc eco_mean_point {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

proc eco_mean {insts} {
  return [eco_mean_point [lmap inst $insts {eco_center $inst}]]
}

# New registers
# Each takes the unused spare flop on its clock that stands nearest the
# registers named as its neighbours. The spare keeps its clock, scan input
# and scan enable, and only its D pin leaves the tie net.
proc eco_take_flop {name clock neighbours} {
  lassign [eco_mean [lmap register $neighbours {eco_register $register}]] x y
  set spares {}
  foreach inst [eco_spares SDFHx1_ASAP7_75t_L] {
    if {[eco_clock_root [[$inst findITerm CLK] getNet]] eq $clock} {
      lappend spares $inst
    }
  }
  if {![llength $spares]} {
    error "ECO: no unused spare flop on $clock for $name"
  }
  lassign [eco_nearest $spares $x $y] distance inst
  dict set ::eco_taken [$inst getName] $name
  dict set ::eco_flops $name $inst
  utl::info FLW 960 [format "ECO: register %s on spare %s (%s), %.1f um from its neighbours" \
    $name [$inst getName] $clock [eco_microns $distance]]
  return $inst
}

# Of equal nets, the one whose driver has the most setup slack
proc eco_best_slack {names} {
  set best {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    utl::info FLW 964 [format "ECO: net %s, %.1f ps of setup slack" $name $slack]
    if {![llength $best] || $slack > [lindex $best 0]} {
      set best [list $slack $name]
    }
  }
  if {![llength $best]} {
    error "ECO: none of the nets $names can be timed"
  }
  return [lindex $best 1]
}

# Nets of the patch's ports
# An input is bound to an existing net: a register's QN output, a
# register's D net as A0 drives it, a spare flop's QN output, or a net
# found by name. An output drives a spare flop's D pin, a register's D
# pin, or every reader of a register's QN output but its scan path.
proc eco_input_net {kind object near} {
  set block [ord::get_db_block]
  switch $kind {
    qn { set net [eco_tree_net [[[eco_register $object] findITerm QN] getNet] $near] }
    d { set net [[[eco_register $object] findITerm D] getNet] }
    flop { set net [[[dict get $::eco_flops $object] findITerm QN] getNet] }
    net {
      set net [$block findNet $object]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $object]]
      }
    }
    default { error "ECO: unknown input binding $kind" }
  }
  if {$net eq "NULL"} {
    error "ECO: no net for input binding $kind $object"
  }
  return $net
}

# Worst slew at the pins of a net, in ps
proc eco_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# A register's output often drives a tree of buffers, and a net near the
# slew limit must not take more load. Hold buffers, which are weak delay
# cells, are no branches of that tree. Of the nets of the tree with the
# register's own sense (through an even count of inverters), the nearest
# to the patch whose pins stay under 80% of the limit is read; failing
# that, the one with the least slew.
proc eco_tree_net {root near} {
  lassign $near x y
  set limit [expr {0.8 * [sta::time_sta_ui 320e-12]}]
  set nets [list $root]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master] || [regexp {^(spare_|hold)} [$inst getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} {
        continue
      }
      set next_inverted [expr {[string match INV* $master] ? !$inverted : $inverted}]
      if {!$next_inverted} {
        lappend nets $next
      }
      lappend queue $next $next_inverted
    }
  }
  set best {}
  set calm {}
  foreach net $nets {
    set slew [eco_net_slew $net]
    if {![llength $best] || $slew < [lindex $best 0]} {
      set best [list $slew $net]
    }
    if {$slew < $limit} {
      set driver [eco_driver $net]
      lassign [eco_center [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {![llength $calm] || $distance < [lindex $calm 0]} {
        set calm [list $distance $net]
      }
    }
  }
  return [lindex [expr {[llength $calm] ? $calm : $best}] 1]
}

# A load that leads only to scan inputs, directly or through buffers and
# inverters, stays on the register's own output
proc eco_scan_only {iterm} {
  set name [[$iterm getMTerm] getName]
  if {$name eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {![eco_scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

# Spares and their tie nets are dont_touch, which bars every edit, so the
# mark is lifted for the edit and put back after it
proc eco_reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  eco_touch $old
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc eco_drive_output {kind object net} {
  switch $kind {
    flop {
      eco_reconnect [[dict get $::eco_flops $object] findITerm D] $net
    }
    d {
      eco_reconnect [[eco_register $object] findITerm D] $net
    }
    loads {
      set old [[[eco_register $object] findITerm QN] getNet]
      set moved 0
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] || [eco_scan_only $iterm]
            || [dict exists $::eco_taken [[$iterm getInst] getName]]} {
          continue
        }
        eco_reconnect $iterm $net
        incr moved
      }
      if {[llength [$old getBTerms]]} {
        error "ECO: $object drives a port, which a spare cannot take over"
      }
      utl::info FLW 961 "ECO: $moved readers of $object moved to [$net getName]"
    }
    default { error "ECO: unknown output binding $kind" }
  }
}

# Maps the patch onto spares and rewires the database. The patch is the
# changed logic from synthesis on the spare gates' masters. bindings holds
# a {kind object} for every port bit (see eco_input_net and
# eco_drive_output). Each patch gate goes to the nearest unused spare of
# its master, and only connections change, so no cell is added, moved or
# removed. A gate's home counts home_weight times against the drivers of
# its inputs.
proc eco_apply {patch bindings prefix {home_weight 1}} {
  set block [ord::get_db_block]
  foreach port [concat [dict get $patch inputs] [dict get $patch outputs]] {
    if {![dict exists $bindings $port]} {
      error "ECO: the patch port $port has no binding"
    }
  }

  # Home of each gate: the registers that its output reaches
  set sink_of {}
  foreach port [dict get $patch outputs] {
    lassign [dict get $bindings $port] kind object
    switch $kind {
      flop { dict set sink_of $port [dict get $::eco_flops $object] }
      d - loads { dict set sink_of $port [eco_register $object] }
    }
  }
  foreach pair [dict get $patch assigns] {
    lassign $pair left right
    if {[dict exists $sink_of $left]} {
      dict set sink_of $right [dict get $sink_of $left]
    }
  }
  set readers {}
  set output_of {}
  dict for {name cell} [dict get $patch cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    dict for {pin net} [dict get $cell pins] {
      if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
        dict lappend readers $net $name
      } else {
        dict set output_of $name $net
      }
    }
  }
  set home {}
  foreach name [dict keys [dict get $patch cells]] {
    set sinks {}
    set seen {}
    set queue [list [dict get $output_of $name]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {[dict exists $sink_of $net]} {
        lappend sinks [dict get $sink_of $net]
      }
      if {[dict exists $readers $net]} {
        foreach reader [dict get $readers $net] {
          lappend queue [dict get $output_of $reader]
        }
      }
    }
    dict set home $name [eco_mean $sinks]
  }

  # Patch nets: inputs are existing nets, the rest are new. A register
  # read through a buffer tree is read on the branch nearest the patch.
  set nets {}
  foreach port [dict get $patch inputs] {
    set points {}
    if {[dict exists $readers $port]} {
      foreach reader [dict get $readers $port] {
        lappend points [dict get $home $reader]
      }
    } else {
      lappend points [eco_mean [dict values $sink_of]]
    }
    dict set nets $port [eco_input_net {*}[dict get $bindings $port] [eco_mean_point $points]]
  }
  dict for {name cell} [dict get $patch cells] {
    dict for {pin net} [dict get $cell pins] {
      if {![dict exists $nets $net]} {
        set new_name [string map {[ _ ] _ . _} "${prefix}_$net"]
        set new_name [string trim [regsub -all {_+} $new_name _] _]
        set created [odb::dbNet_create $block $new_name]
        if {$created eq "NULL"} {
          error "ECO: net $new_name exists already"
        }
        dict set nets $net $created
      }
    }
  }
  foreach pair [dict get $patch assigns] {
    lassign $pair left right
    if {![dict exists $nets $right]} {
      error "ECO: the patch drives $left from $right, which no spare can give"
    }
    dict set nets $left [dict get $nets $right]
  }

  # Gates in order from the inputs, each on the nearest unused spare of
  # its master to the mean of the drivers of its inputs and its home
  set placed {}
  set remaining [dict keys [dict get $patch cells]]
  set ready_nets [dict get $patch inputs]
  while {[llength $remaining]} {
    set progress 0
    foreach name $remaining {
      set cell [dict get $patch cells $name]
      set master [[ord::get_db] findMaster [dict get $cell master]]
      set inputs {}
      set output {}
      dict for {pin net} [dict get $cell pins] {
        if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
          lappend inputs $net
        } else {
          set output $net
        }
      }
      set waiting 0
      foreach net $inputs {
        if {$net ni $ready_nets && ![dict exists $placed $net]} {
          set waiting 1
        }
      }
      if {$waiting} {
        continue
      }
      set anchors {}
      foreach net $inputs {
        if {[dict exists $placed $net]} {
          lappend anchors [dict get $placed $net]
        } else {
          set driver [eco_driver [dict get $nets $net]]
          if {$driver ne "NULL"} {
            lappend anchors [$driver getInst]
          }
        }
      }
      if {[dict exists $bindings $output]} {
        lassign [dict get $bindings $output] kind object
        switch $kind {
          flop { lappend anchors [dict get $::eco_flops $object] }
          d - loads { lappend anchors [eco_register $object] }
        }
      }
      set points [lmap inst $anchors {eco_center $inst}]
      for {set count 0} {$count < $home_weight} {incr count} {
        lappend points [dict get $home $name]
      }
      lassign [eco_mean_point $points] x y
      set spares [eco_spares [dict get $cell master]]
      if {![llength $spares]} {
        error "ECO: no unused spare [dict get $cell master] is left for $name"
      }
      lassign [eco_nearest $spares $x $y] distance inst
      dict set ::eco_taken [$inst getName] $name
      dict set placed $output $inst
      lappend ::eco_gates [list $name $inst $distance]

      dict for {pin net} [dict get $cell pins] {
        eco_reconnect [$inst findITerm $pin] [dict get $nets $net]
      }
      set remaining [lsearch -all -inline -not -exact $remaining $name]
      set progress 1
    }
    if {!$progress} {
      error "ECO: the patch has a loop or an undriven net among [join $remaining]"
    }
  }

  # Outputs
  foreach port [dict get $patch outputs] {
    eco_drive_output {*}[dict get $bindings $port] [dict get $nets $port]
  }

  foreach entry $::eco_gates {
    lassign $entry name inst distance
    utl::info FLW 962 [format "ECO: %s %s on %s, %.1f um from its place" \
      [[$inst getMaster] getName] $name [$inst getName] [eco_microns $distance]]
  }
}

# Hold from scan_en
# No cell may be added, so each chain of eco_enable_short takes the unused
# spare BUFx4 nearest its pins, one after the other. A spare BUFx4 and its
# wire give some 10 ps at FF.
proc eco_enable_hold {} {
  set block [ord::get_db_block]
  set chain 0
  dict for {name entry} [eco_enable_short] {
    lassign $entry count pins worst
    lassign [eco_mean [lmap iterm $pins {$iterm getInst}]] x y
    set net [$block findNet $name]
    for {set step 0} {$step < $count} {incr step} {
      set spares [eco_spares BUFx4_ASAP7_75t_L]
      if {![llength $spares]} {
        error "ECO: no unused spare BUFx4 is left for the hold of $name"
      }
      lassign [eco_nearest $spares $x $y] distance buffer
      dict set ::eco_taken [$buffer getName] enable_hold_$chain
      set next [odb::dbNet_create $block eco_enable_hold_${chain}_$step]
      eco_reconnect [$buffer findITerm A] $net
      eco_reconnect [$buffer findITerm Y] $next
      set net $next
    }
    foreach iterm $pins {
      eco_reconnect $iterm $net
    }
    utl::info FLW 965 [format "ECO: %d pins of %s behind %d spare buffers, worst hold %.1f ps before" \
      [llength $pins] $name $count $worst]
    incr chain
  }
  return $chain
}

# The spare flops keep their own names, since a renamed cell would count
# as one removed and one added. The proof of equivalence needs the RTL's
# register names, so the pairs are written for it.
proc eco_write_registers {path} {
  set handle [open $path w]
  dict for {name inst} $::eco_flops {
    puts $handle "[$inst getName] $name"
  }
  close $handle
}

# Routing
# Every net whose pins changed loses its wires and is routed again, the
# spare groups' tie nets among them. The global router's incremental mode
# must be opened before the edits.
proc eco_route {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  utl::info FLW 963 "ECO: $count nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 40 -output_drc $::env(REPORTS_DIR)/5_route_drc_b1.rpt -verbose 1
}

set ::eco_taken {}
set ::eco_flops {}
set ::eco_gates {}
set ::eco_touched {}
