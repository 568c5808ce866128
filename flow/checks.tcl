# Checks that stop the flow: each returns a list of faults

# Every constraint of the level's SDC must match something. The file is
# read again with its messages caught.
proc sdc_faults {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(LEVEL_SDC)} message]
  set log [utl::redirectStringEnd]
  set faults {}
  if {$failed} {
    lappend faults "sdc: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {not found|does nothing|matches nothing|no objects} $line]} {
      lappend faults "sdc: [string trim $line]"
    }
  }
  return $faults
}

proc unconstrained_faults {} {
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -verbose
  set log [utl::redirectStringEnd]
  set faults {}
  foreach line [split $log "\n"] {
    if {[string trim $line] ne ""} {
      lappend faults "unconstrained: [string trim $line]"
    }
  }
  return $faults
}

# Macros must be placed and fixed, unrotated, on the manufacturing grid,
# inside the core and clear of each other
proc macro_faults {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "macro $name is rotated ([$inst getOrient])"
    }
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "macro $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro found"
  }
  return $faults
}

# Every supply pin must be on a supply net, and with_grid, every supply net
# must reach all of its pins through the grid. Cells that global placement
# left off the rows are not on the grid yet, so only the floorplan's
# check looks at the grid.
proc supply_faults {with_grid} {
  set block [ord::get_db_block]
  set faults {}
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        if {$open < 20} {
          lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr open
      }
    }
  }
  if {$open > 20} {
    lappend faults "... [expr {$open - 20}] more supply pins off their nets"
  }
  foreach net [$block getNets] {
    if {!$with_grid || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    utl::redirectStringBegin
    set failed [catch {check_power_grid -net [$net getName]} message]
    set log [utl::redirectStringEnd]
    if {$failed} {
      lappend faults "grid of [$net getName]: $message"
    }
    set lines [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR}]
    foreach line [lrange $lines 0 9] {
      lappend faults "grid of [$net getName]: [string trim $line]"
    }
    if {[llength $lines] > 10} {
      lappend faults "grid of [$net getName]: ... [expr {[llength $lines] - 10}] more messages"
    }
  }
  return $faults
}

proc stop_on_faults {stage faults} {
  if {[llength $faults] == 0} {
    utl::info FLW 903 "Checks after $stage passed"
    return
  }
  foreach fault $faults {
    puts "CHECK FAILED: $fault"
  }
  error "[llength $faults] checks failed after $stage"
}
