# ECO rounds on the routed wires, shared by every level
#
# Hold and slew are repaired on the extracted wires, in rounds: each
# repairs, legalises the new and resized cells with the others locked,
# routes again only the nets of new, resized or moved cells, and extracts
# again. The first round repairs slew and hold, the second takes out hold
# buffers that paths near the setup limit no longer need, up to four more
# give stronger drivers to the nets still over the slew limit while that
# lowers the count of pins over their limits, and the last buffers
# partition pins still over it. With two such rounds, the top at its new
# outline kept three pins over the limit (474 ps at SS at the end of a
# 75 um wire from a BUFx2), since each round's routing moves other nets.
#
# Hold was repaired on the global routes before, with 10 ps of margin in
# the partitions and 18 ps at the top, since hold there moved by up to
# 18 ps from the global routes to the extracted wires. Scan hops, whose
# flops stand side by side, kept 9.6 ps of hold slack at the median on the
# top's global routes (1,882 of them under 12 ps, 54 under 0), so that
# margin alone put a hold cell on most of them: 1,707 of the slice's 2,318
# hold cells and 4,524 of the top's 8,796 were on scan inputs (run 10).
# Here the wires are as the final report reads them, and the margin only
# covers flat timing, which read hold inside a block 4 to 6 ps worse than
# the block alone.
set ::eco_hold_margin 6
# Sign-off read slew 3 to 6% above the final report
set ::eco_slew_margin 10

# The functional constraints hold scan_en at 0, and the timer then gives
# its nets no slew. Sign-off reads slew on them all the same: the slice's
# first layout at its new outline had 14 pins of the scan_en tree at
# 338 ps at SS, over the 320 ps limit, where the ECO had seen none. Slew
# is repaired and counted with scan_en free.
proc eco_scan_free {script} {
  set port [get_ports -quiet scan_en]
  if {$port eq ""} {
    return [uplevel 1 $script]
  }
  unset_case_analysis $port
  set result [uplevel 1 $script]
  set_case_analysis 0 $port
  return $result
}

# Hold from scan_en
# The shift constraints time scan_en like any other input, and the
# functional ones hold it at 0 but give it the same minimum input delay,
# so the pins that it reaches too early are found with scan_en free. Each
# scan-enable or test-enable pin whose hold slack from scan_en at FF or SS
# is under the margin, and each on the port's own net, so that the port
# meets buffers alone, hangs behind a chain of buffers fed from the net it
# was on, one chain for each such net and one buffer for every 10 ps short
# of the margin. Hold repair did the same at C0's top with 320 buffers for
# two pins, and took 45 ps of setup.
set ::eco_enable_margin 15

# The input pins that scan_en reaches through buffers and inverters, by
# their names as the timer gives them
proc eco_enable_pins {} {
  set pins {}
  set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
        continue
      }
      dict set pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] $iterm
    }
  }
  return $pins
}

# The chains: for each net, the buffer count, its pins and their worst
# hold slack in ps
proc eco_enable_short {} {
  set enable_pins [eco_enable_pins]
  set worst {}
  eco_scan_free {
    foreach scene {fast slow} {
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -from [get_ports scan_en] \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max $::eco_enable_margin] {
        set name [get_full_name [lindex [[$path_end path] pins] 0]]
        if {![dict exists $enable_pins $name]} {
          error "ECO: the scan_en path to $name ends on no pin of its tree"
        }
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
          dict set worst $name $slack
        }
      }
    }
  }
  set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
  dict for {name iterm} $enable_pins {
    if {[$iterm getNet] eq $port_net && ![dict exists $worst $name]} {
      dict set worst $name $::eco_enable_margin
    }
  }
  set chains {}
  dict for {name slack} $worst {
    set iterm [dict get $enable_pins $name]
    set net [[$iterm getNet] getName]
    set count [expr {max(1, int(ceil(($::eco_enable_margin - $slack) / 10.0)))}]
    if {[dict exists $chains $net]} {
      lassign [dict get $chains $net] before pins low
      dict set chains $net [list [expr {max($before, $count)}] [linsert $pins end $iterm] [expr {min($low, $slack)}]]
    } else {
      dict set chains $net [list $count [list $iterm] $slack]
    }
  }
  return $chains
}

proc eco_enable_status {label} {
  set worst [eco_scan_free {find_timing_paths -path_delay min -scenes fast -from [get_ports scan_en] \
                              -group_path_count 1 -sort_by_slack}]
  utl::info FLW 966 [format "ECO %s: worst hold from scan_en %.1f ps at fast" $label \
    [expr {[llength $worst] ? [[lindex $worst 0] slack] * 1e12 : 0.0}]]
}

# A layout that may take new cells puts a BUFx2 chain beside each set of
# pins (kind enable of eco_round), which the round then legalises
set ::eco_enable_buffer BUFx2_ASAP7_75t_R

proc eco_enable_delay {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::eco_enable_buffer]
  set chain 0
  dict for {name entry} [eco_enable_short] {
    lassign $entry count pins worst
    set points [lmap iterm $pins {
      set box [[$iterm getInst] getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set net [$block findNet $name]
    for {set step 0} {$step < $count} {incr step} {
      set buffer [odb::dbInst_create $block $master eco_enable_${chain}_$step]
      set next [odb::dbNet_create $block eco_enable_net_${chain}_$step]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $next
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 965 [format "ECO: %d pins of %s behind %d new buffers, worst hold %.1f ps before" \
      [llength $pins] $name $count $worst]
    incr chain
  }
  return $chain
}

# Worst slack in ps of one kind at one corner
proc eco_worst {delay scene} {
  set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  return [expr {[llength $worst] ? [[lindex $worst 0] slack] * 1e12 : 0.0}]
}

# Parasitics as the final report reads them: the extraction written to
# SPEF and read back. The extraction for timing alone read the slew on
# the long wires far lower (8 pins over the limit where the final report
# then read 14, up to 439 ps).
define_process_corner -ext_model_index 0 X
proc eco_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
  write_spef $spef
  read_spef $spef
}

proc eco_status {label} {
  set slew [eco_scan_free {sta::max_slew_violation_count}]
  set capacitance [eco_scan_free {sta::max_capacitance_violation_count}]
  utl::info FLW 940 [format "ECO %s: worst hold %.1f ps at fast, worst setup %.1f ps at slow, %d slew and %d capacitance violations" \
    $label [eco_worst min fast] [eco_worst max slow] $slew $capacitance]
}

# Drivers of nets with a pin over 90% of the slew limit (the libraries'
# default maximum transition, 320 ps) are swapped for a stronger cell of
# the same function and flavour: a buffer (or an HB delay cell put in as
# one) for BUFx8, a logic cell for the strongest of its own drives x8,
# x6, x5, x4, x3 and x2 that the library has. Setup and slew repair had
# left weak buffers there, down to HB1xp67, on routes of up to 224 um, and
# the buffers that slew repair adds on such a net are routed round the
# same crowd, while a stronger driver keeps the net as it is.
proc eco_stronger_master {name} {
  set db [ord::get_db]
  if {[regexp {^(BUFx[0-9]+f?|HB[0-9]xp67)_ASAP7_75t_(R|L|SL)$} $name -> kind flavour]} {
    if {$kind in {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}} {
      return NULL
    }
    return [$db findMaster BUFx8_ASAP7_75t_$flavour]
  }
  if {![regexp {^([A-Z][A-Za-z0-9]*)x([0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> family drive flavour] ||
      [regexp {^(ICG|SDF|DFF|DHL|DLL|TIE)} $family]} {
    return NULL
  }
  foreach stronger {8 6 5 4 3 2} {
    if {$stronger <= $drive} {
      return NULL
    }
    set master [$db findMaster ${family}x${stronger}_ASAP7_75t_$flavour]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

proc eco_strong_drivers {} {
  set block [ord::get_db_block]
  set limit [expr {0.9 * [sta::time_sta_ui 320e-12]}]
  set swapped 0
  foreach net [get_nets *] {
    set driver {}
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst < $limit || $driver eq {}} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [eco_stronger_master [[$inst getMaster] getName]]
    if {$master eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    incr swapped
  }
  utl::info FLW 943 [format "ECO: %d drivers of nets over %.0f ps of slew swapped for stronger cells" $swapped $limit]
}

# A partition's output pin can be given no stronger driver, so a net that
# it drives over 90% of the slew limit gets a BUFx8 just outside the
# partition's edge, beside the pin. Put at the pin itself, inside the
# outline, the buffer was legalised some way off, and the router left
# shorts at its pins (run 09).
proc eco_pin_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
  set gap [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
  set limit [expr {0.9 * [sta::time_sta_ui 320e-12]}]
  set count 0
  foreach net [get_nets *] {
    set driver {}
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst < $limit || $driver eq {} || ![get_property [get_cells -of_objects $driver] is_macro]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set iterm [$inst findITerm [lindex [split [get_full_name $driver] /] end]]
    set long [$iterm getNet]
    set name eco_pin_buffer_$count
    set buffer [odb::dbInst_create $block $master $name]
    set short [odb::dbNet_create $block ${name}_in]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm Y] connect $long

    # Beside the pin, across the nearest edge
    set pin [$iterm getBBox]
    set edge [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set away [dict create \
      north [expr {[$edge yMax] - [$pin yMax]}] south [expr {[$pin yMin] - [$edge yMin]}] \
      east [expr {[$edge xMax] - [$pin xMax]}] west [expr {[$pin xMin] - [$edge xMin]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $away] 0]
    switch $side {
      north { set x [$pin xMin]; set y [expr {[$edge yMax] + $gap}] }
      south { set x [$pin xMin]; set y [expr {[$edge yMin] - $gap - $height}] }
      east { set x [expr {[$edge xMax] + $gap}]; set y [$pin yMin] }
      west { set x [expr {[$edge xMin] - $gap - $width}]; set y [$pin yMin] }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 944 [format "ECO: %s beside %s (%s edge), net %s at %.0f ps" \
      $name [get_full_name $driver] $side [$long getName] $worst]
    incr count
  }
  return $count
}

# Hold buffers that the routed wires no longer need, on paths near the
# setup limit. Hold is repaired on the global routes with 18 ps of margin,
# and the routed wires often give more: a port path into a memory stage
# kept 41 ps of hold slack behind two hold buffers while its setup slack
# was 29 ps, and flat timing, whose port reference is the mean of every
# level's registers, read that setup 32 ps lower (run 10). A hold buffer
# on a path under the setup target is taken out while the hold slack
# through it, less its own delay, stays above the hold margin. Only the
# hold repair's own buffers (hold*) are taken out.
set ::eco_setup_target 50
set ::eco_extra_nets {}

proc eco_trim_hold {} {
  set block [ord::get_db_block]
  set removed 0
  for {set pass 0} {$pass < 50} {incr pass} {
    set found {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                        -endpoint_path_count 1 -slack_max $::eco_setup_target] {
      foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {![regexp {^(hold[0-9]+)/A$} $name -> buffer]} {
          continue
        }
        set output [get_pins $buffer/Y]
        set slack [get_property $output slack_min]
        if {![string is double -strict $slack]} {
          continue
        }
        set delay 0.0
        foreach edge {rise fall} {
          set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $pin arrival_min_$edge])}]
        }
        if {$slack - $delay >= $::eco_hold_margin} {
          set found $buffer
          break
        }
      }
      if {$found ne {}} {
        break
      }
    }
    if {$found eq {}} {
      break
    }
    foreach iterm [[$block findInst $found] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend ::eco_extra_nets [$net getName]
      }
    }
    remove_buffers $found
    incr removed
  }
  utl::info FLW 945 "ECO: $removed hold buffers taken out of paths under $::eco_setup_target ps of setup slack"
  return $removed
}

# Clock pins far from their leaf buffer
# The tree builder can hang a flop on a leaf some way off: one of the
# formatter's flops stood 57 um from its BUFx12 leaf buffer, and sign-off
# read 93.6 ps at its clock pin at TT, over the 60 ps that the kit allows.
# The pins of a leaf net over ECO_CLOCK_SLEW ps at SS get a buffer of the
# tree's own kind amid them, ahead of hold repair.
set ::eco_clock_slew 70
set ::eco_clock_buffer BUFx4_ASAP7_75t_L

proc eco_clock_slew_pins {} {
  set limit [sta::time_sta_ui [expr {$::eco_clock_slew * 1e-12}]]
  set block [ord::get_db_block]
  set groups {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] $pin
  }
  set count 0
  dict for {net pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$x / [llength $pins] / $dbu}]
    set y [expr {$y / [llength $pins] / $dbu}]
    set name eco_clock_slew_$count
    insert_buffer -buffer_cell $::eco_clock_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_out
    # The buffer's names may come back with a number appended, so its net
    # is found from the pins that it now drives
    set output [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    $output setSigType CLOCK
    utl::info FLW 948 [format "ECO: a buffer on %s ahead of %d clock pins of %s" [$output getName] [llength $pins] $net]
    incr count
  }
  return $count
}

# Round 1 repairs slew and hold and swaps weak drivers; later rounds only
# swap the drivers of nets still over the limit after routing, and the
# last one buffers partition pins
proc eco_round {round {kind swap}} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  if {$kind eq "clock_slew"} {
    if {[eco_clock_slew_pins] == 0} {
      global_route -end_incremental
      return
    }
  } elseif {$kind eq "clock"} {
    if {[eco_clock_lift] == 0} {
      global_route -end_incremental
      return
    }
  } elseif {$kind eq "pins"} {
    if {[eco_pin_buffers] == 0} {
      global_route -end_incremental
      return
    }
  } elseif {$kind eq "trim"} {
    if {[eco_trim_hold] == 0} {
      global_route -end_incremental
      return
    }
  } elseif {$kind eq "enable"} {
    if {[eco_enable_delay] == 0} {
      global_route -end_incremental
      return
    }
  } else {
    if {$round == 1} {
      eco_scan_free {repair_design -slew_margin $::eco_slew_margin}
      repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent 40
    }
    eco_scan_free eco_strong_drivers
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $::eco_extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set ::eco_extra_nets {}
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 941 "ECO round $round: [dict size $before] cells before, $changed new, resized or moved,\
    [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 40 -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_$round.rpt -verbose 1
  eco_parasitics
  eco_status "after round $round"
}

# A driver round that leaves no fewer pins over their limits ends the
# ECO. With
# slew repair in every round and no driver swaps, the count went from 11
# to 12, 14 and 13 in three rounds, since the buffers that repair adds are
# routed round the same crowded part of the channel.
proc eco_misses {} {
  return [eco_scan_free {expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}}]
}


# Every level's rounds after its own
proc eco_sequence {} {
  eco_round clock_slew clock_slew
  eco_round 1
  eco_round 2 trim
  set over [eco_misses]
  foreach round {3 4 5 6} {
    if {$over == 0} {
      break
    }
    eco_round $round
    set now [eco_misses]
    if {$now >= $over} {
      break
    }
    set over $now
  }

  # Partition pins over the limit
  if {[eco_misses] > 0} {
    eco_round 7 pins
  }
}
