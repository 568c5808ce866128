# Queries and placement helpers shared by the level floorplans

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Rounds down to a multiple of step, in microns
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Macro instances whose name matches the glob pattern, sorted by name
proc macros_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Macro instances of one master, sorted by name
proc macros_of {master_name} {
  return [lmap inst [macros_named *] {
    if {[[$inst getMaster] getName] ne $master_name} { continue }
    set inst
  }]
}

proc macro_named {pattern} {
  set found [macros_named $pattern]
  if {[llength $found] != 1} {
    error "floorplan: expected one macro matching '$pattern', found [llength $found]"
  }
  return [lindex $found 0]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

proc row_height {} {
  return [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
}

proc site_width {} {
  return [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
}

proc layer_pitch {layer} {
  return [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Highest y at or below the given one (microns) at which the macro's
# signal pins on the given layer lie on that layer's routing tracks. The
# router finds no access point on a pin off its tracks.
proc on_track_y {inst y {layer M4}} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  lassign [$grid getGridPatternY 0] origin count step
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $tech_layer} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
          set target [expr {round($y * $dbu) + $centre - $origin}]
          set snapped [expr {($target / $step) * $step + $origin - $centre}]
          return [microns $snapped]
        }
      }
    }
  }
  error "floorplan: [$inst getName] has no signal pin on $layer"
}

# Places a macro with its lower-left corner at x y and fixes it there
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Side of a placed macro that holds its signal pins: west, east, south or north
proc pin_side {inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set dx_west [expr {[$pin xMin] - [$box xMin]}]
    set dx_east [expr {[$box xMax] - [$pin xMax]}]
    set dy_south [expr {[$pin yMin] - [$box yMin]}]
    set dy_north [expr {[$box yMax] - [$pin yMax]}]
    set nearest [lindex [lsort -integer -index 1 [list [list west $dx_west] [list east $dx_east] \
      [list south $dy_south] [list north $dy_north]]] 0 0]
    dict incr sums $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

# Soft placement blockage along the pin side of a macro. Global placement
# keeps logic out of it, and the hold buffers of the SRAM inputs are
# legalized into it later.
proc hold_band {inst width} {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  switch [pin_side $inst] {
    west  { set region [list [expr {$x0 - $width}] $y0 $x0 $y1] }
    east  { set region [list $x1 $y0 [expr {$x1 + $width}] $y1] }
    south { set region [list $x0 [expr {$y0 - $width}] $x1 $y0] }
    north { set region [list $x0 $y1 $x1 [expr {$y1 + $width}]] }
  }
  lassign [core_box] cx0 cy0 cx1 cy1
  lassign $region bx0 by0 bx1 by1
  set region [list [expr {max($bx0, $cx0)}] [expr {max($by0, $cy0)}] \
    [expr {min($bx1, $cx1)}] [expr {min($by1, $cy1)}]]
  create_blockage -region $region -soft
  return $region
}

# Ports whose name matches one of the glob patterns, each bus in bit order
proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spreads pins evenly along one edge of the die, in the order given, from
# position begin to end (microns along the edge, west to east or south to
# north). North and south pins go on the vertical layer, the others on the
# horizontal one.
proc place_pin_row {pins edge begin end {vertical_layer M5} {horizontal_layer M4}} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  lassign [die_box] dx0 dy0 dx1 dy1
  set step [expr {($end - $begin) / double($count)}]
  set index 0
  foreach pin $pins {
    set along [expr {$begin + ($index + 0.5) * $step}]
    switch $edge {
      south { set layer $vertical_layer; set location [list $along $dy0] }
      north { set layer $vertical_layer; set location [list $along $dy1] }
      west  { set layer $horizontal_layer; set location [list $dx0 $along] }
      east  { set layer $horizontal_layer; set location [list $dx1 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
