# Setup and hold of a level with its blocks linked flat, one corner and mode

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

proc main {} {
  global failures

  set level [setting TIMING_TOP]
  set corner [setting TIMING_CORNER]
  set mode [setting TIMING_MODE]
  set sdc [setting TIMING_SDC]
  set libs [setting TIMING_LIBS]
  set netlists [setting TIMING_NETLISTS]
  set spefs [setting TIMING_SPEFS]
  set checks [setting FLAT_CHECKS]
  set path_count [setting FLAT_PATHS 5]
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
  foreach check $checks {
    if {$check ni {setup hold}} {
      error "FLAT_CHECKS takes setup and hold, not $check"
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
  set blocks [lsearch -all -inline -not [dict keys $parasitics] ""]
  if {[llength $blocks] && [string match *-hier* [info body link_design]]} {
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

  # Port delays take their reference pin from the built tree
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    error "reading $sdc: $message"
  }
  set_propagated_clock [all_clocks]
  set unit [sta::unit_scale_abbreviation time]s

  say "Flat timing of $level at $corner in $mode mode ($unit)"
  if {[llength $blocks]} {
    say "Blocks linked from their own netlists and parasitics: [join $blocks {, }]"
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

  # Worst path to every endpoint, counted by the block that holds it
  foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set names [concat $blocks [list $level]]
    if {[llength $blocks]} {
      lappend names all
    }
    set total [lindex $names end]
    set regions {}
    foreach name $names {
      dict set regions $name [list 0 0 ""]
    }
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set region $level
      foreach block $blocks {
        if {[string first "$block/" $endpoint] == 0} {
          set region $block
          break
        }
      }
      foreach name [lsort -unique [list $region $total]] {
        lassign [dict get $regions $name] count failing worst
        incr count
        if {$slack < 0} {
          incr failing
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        dict set regions $name [list $count $failing $worst]
      }
    }

    set line "%-14s %10s %8s %10s"
    say "[string totitle $check] at $corner, $mode mode"
    say [format $line region endpoints failing "worst slack"]
    dict for {region entry} $regions {
      lassign $entry count failing worst
      if {$worst ne ""} {
        set worst [format %.1f $worst]
      } else {
        set worst "-"
      }
      say [format $line $region $count $failing $worst]
    }
    lassign [dict get $regions $total] count failing worst
    if {!$count} {
      fail "no endpoint is timed for $check"
    } elseif {$failing} {
      fail "$check fails at $failing endpoints, worst [format %.1f $worst] $unit"
    }
    say ""

    with_output_to_variable text {
      report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1
    }
    say $text
  }

  if {$failures} {
    say "flat timing of $level at $corner $mode: FAIL ($failures)"
  } else {
    say "flat timing of $level at $corner $mode: PASS"
  }
}

if {[catch main message]} {
  say "FAIL: $message"
  set failures [expr {$failures + 1}]
  say "flat timing: FAIL (stopped)"
}
if {[info exists report]} {
  close $report
}
exit [expr {$failures ? 1 : 0}]
