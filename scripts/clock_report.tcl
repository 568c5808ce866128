# Clock tree of one level at one corner and mode, on its extracted wires

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

set failures 0
proc fail {message} {
  global failures
  say "FAIL: $message"
  incr failures
}

proc say {text} {
  puts $text
  if {[info exists ::report]} {
    puts $::report $text
  }
}

# Sets of pins as dicts keyed by full name, so that lookups stay cheap at
# the top's size
proc pin_set {pins} {
  set found {}
  foreach pin $pins {
    dict set found [get_full_name $pin] $pin
  }
  return $found
}

# Latest arrival of a clock edge at a sink, less the edge's time at the
# source. A sink on an inverted branch sees the other transition, so both
# are read.
proc sink_latency {pin clock edge} {
  set name [get_name $clock]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set offset [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock } [$path tag] -> source source_edge]} {
        continue
      }
      if {$source eq $name && $source_edge eq $mark && ($latest eq "" || [$path arrival] > $latest)} {
        set latest [$path arrival]
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    return ""
  }
  sta::time_sta_ui [expr {$latest - $offset}]
}

# Clock-path slew limits of the SDC, read as its lines run. Each entry
# holds the limit and the clocks it names, empty for every clock.
set clock_slew_limits {}
proc record_slew_limit {words} {
  global clock_slew_limits
  if {"-clock_path" ni $words} {
    return
  }
  set value ""
  set clocks {}
  foreach word $words {
    if {[string match -* $word]} {
      continue
    }
    if {$value eq "" && [string is double -strict $word]} {
      set value $word
      continue
    }
    # Clocks come as handles, which a port of the same name cannot pass for
    foreach object $word {
      if {[string match *_p_Clock $object]} {
        lappend clocks [get_name $object]
      }
    }
  }
  lappend clock_slew_limits [list $value $clocks]
}

# Output pins that drive the net of a pin, across hierarchy
proc pin_drivers {pin} {
  set drivers {}
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if {[get_property $from direction] in {output bidirect}} {
      lappend drivers $from
    }
  }
  return [lsort -unique $drivers]
}

# A clock gate's output: its cell is an integrated clock gate in Liberty
proc is_clock_gate {pin} {
  set cell [get_property [$pin instance] liberty_cell]
  if {$cell in {"" NULL}} {
    return 0
  }
  return [get_property $cell is_clock_gate]
}

proc compare_names {first second} {
  string compare [get_full_name $first] [get_full_name $second]
}

proc main {} {
  global failures clock_slew_limits

  set level [setting TIMING_TOP]
  set corner [setting TIMING_CORNER]
  set mode [setting TIMING_MODE]
  set sdc [setting TIMING_SDC]
  set libs [setting TIMING_LIBS]
  set netlists [setting TIMING_NETLISTS]
  set spefs [setting TIMING_SPEFS]
  set judge_tree [setting CLOCK_TREE 1]
  set insertion_limits [setting CLOCK_INSERTION_LIMITS]
  set skew_limit [setting CLOCK_SKEW_LIMIT]
  set pin_slew_limit [setting CLOCK_PIN_SLEW_LIMIT -]
  set sram_count [setting CLOCK_SRAM_COUNT -]
  set gated_srams [setting CLOCK_GATED_SRAMS -]
  set lefs {}
  if {[info commands read_lef] ne ""} {
    set lefs [setting TIMING_LEFS]
  }

  # Inputs
  set parasitics {}
  foreach entry $spefs {
    if {[regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
      lappend parasitics $instance $path
    } else {
      lappend parasitics "" $entry
    }
  }
  foreach path [concat $libs $lefs $netlists $sdc [dict values $parasitics]] {
    if {![file readable $path]} {
      error "missing input $path"
    }
  }
  if {[info exists ::env(TIMING_REPORT)]} {
    file mkdir [file dirname $::env(TIMING_REPORT)]
    set ::report [open $::env(TIMING_REPORT) w]
  }

  foreach path $lefs {
    read_lef $path
  }
  foreach path $libs {
    read_liberty $path
  }
  foreach path $netlists {
    read_verilog $path
  }

  # A block's parasitics are read under its instance, which needs the
  # hierarchy kept where link_design would flatten it
  if {[lsearch -not [dict keys $parasitics] ""] >= 0 && [string match *-hier* [info body link_design]]} {
    link_design -hier $level
  } else {
    link_design $level
  }
  foreach {instance path} $parasitics {
    if {$instance eq ""} {
      read_spef $path
    } else {
      read_spef -path $instance $path
    }
  }

  # Port delays take their reference pin from the built tree, and the
  # clock-path slew limits are noted on the way
  set ::clock_tree_built 1
  rename set_max_transition sdc_set_max_transition
  proc ::set_max_transition {args} {
    record_slew_limit $args
    uplevel 1 [list sdc_set_max_transition {*}$args]
  }
  set read_error [catch {read_sdc $sdc} message]
  rename ::set_max_transition {}
  rename sdc_set_max_transition ::set_max_transition
  if {$read_error} {
    error "reading $sdc: $message"
  }
  set_propagated_clock [all_clocks]
  set unit [sta::unit_scale_abbreviation time]s

  say "Clock tree of $level at $corner in $mode mode ($unit, latest arrivals with the SDC's derates)"
  if {!$judge_tree} {
    say "Insertion and skew are shown here, and judged only at the slow corner in functional mode."
  }
  say ""

  # Every net that reaches a load must carry extracted wires
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set loads [llength $pins]
    if {$driver in $pins} {
      incr loads -1
    }
    if {$loads > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] driven nets without parasitics, for example [lrange $bare 0 4]"
  }

  # Sinks: every flop and SRAM clock pin. A search for the worst path
  # brings every arrival up to date before they are read.
  find_timing_paths -path_delay max -group_path_count 1
  set sinks [pin_set [all_registers -clock_pins]]
  if {![dict size $sinks]} {
    fail "no flop or SRAM clock pin in $level"
  }
  set clocked {}
  set latency {}
  set sink_of {}
  set table {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    set macros 0
    foreach edge {rise fall} {
      foreach pin [all_registers -${edge}_clock $name -clock_pins] {
        set pin_name [get_full_name $pin]
        set time [sink_latency $pin $clock $edge]
        if {$time eq ""} {
          continue
        }
        dict set times $pin_name $time
        dict set clocked $pin_name $name
        dict set latency $pin_name $time
        dict set sink_of [get_full_name [$pin instance]] $pin_name
        if {[get_property [$pin instance] is_memory]} {
          incr macros
        }
      }
    }
    dict set table $name [list $times $macros]
  }
  set orphans [lmap name [dict keys $sinks] { if {[dict exists $clocked $name]} continue; set name }]
  if {[llength $orphans]} {
    fail "[llength $orphans] sinks without a clock arrival, for example [lrange $orphans 0 4]"
  }

  # Insertion and skew per clock
  set line "%-10s %7s %6s %8s %8s %8s %8s %8s"
  say [format $line clock sinks SRAMs min mean max skew limit]
  set extremes {}
  dict for {name entry} $table {
    lassign $entry times macros
    set limit "-"
    if {[dict exists $insertion_limits $name]} {
      set limit [dict get $insertion_limits $name]
    }
    if {![dict size $times]} {
      say [format $line $name 0 0 - - - - $limit]
      if {$judge_tree} {
        fail "$name reaches no sink"
      }
      continue
    }
    set ranked [lsort -real -stride 2 -index 1 $times]
    lassign [lrange $ranked 0 1] first_pin first
    lassign [lrange $ranked end-1 end] last_pin last
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set skew [expr {$last - $first}]
    say [format $line $name [dict size $times] $macros [format %.1f $first] [format %.1f $mean] \
      [format %.1f $last] [format %.1f $skew] $limit]
    lappend extremes "  $name earliest $first_pin, latest $last_pin"
    if {!$judge_tree} {
      continue
    }
    if {$limit ne "-" && $last > $limit} {
      fail "$name insertion [format %.1f $last] $unit at $last_pin is over $limit $unit"
    }
    if {$skew > $skew_limit} {
      fail "$name skew [format %.1f $skew] $unit is over $skew_limit $unit"
    }
  }
  say [join $extremes "\n"]
  say ""

  # Skew between the two sinks of each worst setup and hold path. One path
  # per endpoint is read, so a pair that only a better path joins is not
  # seen, but the spread above bounds it within a clock.
  set pair_skews {}
  foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      if {![$path_end is_check]} {
        continue
      }
      set start [get_property $path_end startpoint]
      set capture_path [$path_end target_clk_path]
      if {$capture_path in {"" NULL} || [get_property $start is_port]} {
        continue
      }
      set launch_cell [get_full_name [$start instance]]
      set capture [get_full_name [$capture_path pin]]
      if {![dict exists $sink_of $launch_cell] || ![dict exists $clocked $capture]} {
        continue
      }
      set launch [dict get $sink_of $launch_cell]
      set from [dict get $clocked $launch]
      set to [dict get $clocked $capture]
      set skew [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
      set entry [list $skew $launch $capture]
      set low [list $from $to lowest]
      if {![dict exists $pair_skews $low] || $skew < [lindex [dict get $pair_skews $low] 0]} {
        dict set pair_skews $low $entry
      }
      set high [list $from $to highest]
      if {![dict exists $pair_skews $high] || $skew > [lindex [dict get $pair_skews $high] 0]} {
        dict set pair_skews $high $entry
      }
    }
  }
  say "Skew between the two sinks of a timing path, capture less launch"
  if {![dict size $pair_skews]} {
    say "  no path between two sinks"
  }
  dict for {key entry} $pair_skews {
    lassign $key from to side_name
    lassign $entry skew launch capture
    say [format "  %-10s to %-10s %-9s %8.1f  %s to %s" $from $to $side_name $skew $launch $capture]
    if {$judge_tree && abs($skew) > $skew_limit} {
      fail "skew [format %.1f $skew] $unit from $launch to $capture is over $skew_limit $unit"
    }
  }
  say ""

  # Slew on the clock tree, against the SDC's clock-path limits
  set slew_limits {}
  foreach entry $clock_slew_limits {
    lassign $entry value clocks
    if {![llength $clocks]} {
      set clocks [dict keys $table]
    }
    foreach name $clocks {
      if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
        dict set slew_limits $name $value
      }
    }
  }
  set tree_pins 0
  set worst_slew ""
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
      continue
    }
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $slew_limits $name] && $slew > [dict get $slew_limits $name]} {
        lappend over "[get_full_name $pin] [format %.1f $slew] ($name, limit [dict get $slew_limits $name])"
        break
      }
    }
  }
  if {!$tree_pins} {
    fail "no clock tree pin found"
  } else {
    say "Clock tree slew: $tree_pins pins, worst [format %.1f [lindex $worst_slew 0]] $unit at [lindex $worst_slew 1]"
  }
  if {![dict size $slew_limits]} {
    say "  the SDC sets no clock-path slew limit"
  } else {
    dict for {name value} $slew_limits {
      say "  limit on $name: $value $unit"
    }
    if {[llength $over]} {
      fail "[llength $over] clock tree pins over their slew limit, for example [join [lrange $over 0 4] {, }]"
    }
  }
  say ""

  # SRAM clock pins and their drivers. Where the SRAMs are gated, the
  # gate's output must drive the SRAM's pin directly, since a buffer
  # after the gate would sit outside the balanced tree.
  set memory_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] is_memory]} {
      lappend memory_pins $pin
    }
  }
  say "SRAM clock pins: [llength $memory_pins] (slew in $unit)"
  if {$sram_count ne "-" && [llength $memory_pins] != $sram_count} {
    fail "[llength $memory_pins] SRAM clock pins, where $sram_count are expected"
  }
  set line "  %-52s %6s  %-40s %-22s %6s"
  if {[llength $memory_pins]} {
    say [format $line pin slew driver cell slew]
  }
  set gates_seen {}
  foreach pin [lsort -command compare_names $memory_pins] {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    set drivers [pin_drivers $pin]
    if {[llength $drivers] != 1} {
      fail "$name has [llength $drivers] drivers"
      continue
    }
    set driver [lindex $drivers 0]
    set cell [get_property [$driver instance] ref_name]
    set driver_slew [get_property $driver slew_max]
    say [format $line $name [format %.1f $slew] [get_full_name $driver] $cell [format %.1f $driver_slew]]
    set master [get_property [$pin instance] ref_name]
    set gated [is_clock_gate $driver]
    if {$gated} {
      dict set gates_seen [get_full_name $driver] $driver
    }
    if {$gated_srams ne "-" && [lsearch -glob $gated_srams $master] >= 0 && !$gated} {
      fail "$name ($master) is driven by $cell, not by a clock gate"
    }
    if {$pin_slew_limit ne "-"} {
      foreach {what value} [list $name $slew [get_full_name $driver] $driver_slew] {
        if {$value > $pin_slew_limit} {
          fail "slew [format %.1f $value] $unit at $what is over $pin_slew_limit $unit"
        }
      }
    }
  }

  # Every clock gate's output and every sink, against the clock-pin limit
  set gate_outputs {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output" && [is_clock_gate $pin]} {
      lappend gate_outputs $pin
    }
  }
  set worst ""
  set unread {}
  foreach pin $gate_outputs {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      lappend unread [get_full_name $pin]
    } elseif {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  if {$worst ne ""} {
    say "Clock gate outputs: [llength $gate_outputs], [dict size $gates_seen] of them at SRAMs, worst slew [format %.1f [lindex $worst 0]] $unit at [lindex $worst 1]"
  } else {
    say "Clock gate outputs: [llength $gate_outputs] with a slew"
  }
  if {[llength $unread]} {
    fail "[llength $unread] clock gate outputs without a slew, for example [lrange $unread 0 4]"
  }
  if {$pin_slew_limit ne "-"} {
    set over {}
    set unread {}
    set checked 0
    foreach pin [concat $gate_outputs [dict values $sinks]] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        lappend unread [get_full_name $pin]
        continue
      }
      incr checked
      if {$slew > $pin_slew_limit} {
        lappend over "[get_full_name $pin] [format %.1f $slew]"
      }
    }
    say "  $checked clock pins against the clock-pin limit of $pin_slew_limit $unit at $corner"
    if {[llength $unread]} {
      fail "[llength $unread] clock pins without a slew, for example [lrange $unread 0 4]"
    }
    if {[llength $over]} {
      fail "[llength $over] clock pins over $pin_slew_limit $unit, for example [join [lrange $over 0 4] {, }]"
    }
  }
  say ""

  if {$failures} {
    say "clock report of $level at $corner $mode: FAIL ($failures)"
  } else {
    say "clock report of $level at $corner $mode: PASS"
  }
}

if {[catch main message]} {
  say "FAIL: $message"
  set failures [expr {$failures + 1}]
  say "clock report: FAIL (stopped)"
}
if {[info exists report]} {
  close $report
}
exit [expr {$failures ? 1 : 0}]
