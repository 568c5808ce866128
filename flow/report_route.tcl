# Figures of a stage behind the clock tree, for the run record

# Placed cells as the placement counts them, slack in ps (setup at the
# slow corner, hold at the fast one), clock latency and skew per corner,
# and the worst paths of each kind
proc write_route_summary {stage} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master getType] eq "CORE_WELLTAP" ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu_per_micron / $dbu_per_micron}]
  }

  set path [file join $::env(REPORTS_DIR) route_$stage.txt]
  set summary [open $path w]
  puts $summary "stage $stage"
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $area]"
  puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"

  foreach {kind delay scene} {setup max slow hold min fast} {
    set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    set tns 0.0
    foreach path_end $failing {
      set tns [expr {$tns + [$path_end slack] * 1e12}]
    }
    set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] * 1e12 : 0.0}]
    puts $summary "${kind}_wns_ps_$scene [format %.1f $wns]"
    puts $summary "${kind}_tns_ps_$scene [format %.1f $tns]"
    puts $summary "${kind}_failing_$scene [llength $failing]"
  }

  foreach scene {slow fast} {
    with_output_to_variable latency [list report_clock_latency -scenes $scene -digits 1]
    puts $summary "\nclock latency at $scene\n[string trim $latency]"
    with_output_to_variable skew [list report_clock_skew -scenes $scene -digits 1]
    puts $summary "\nclock skew at $scene\n[string trim $skew]"
  }

  foreach {kind delay scene} {setup max slow hold min fast} {
    puts $summary "\nworst $kind ends at $scene: slack_ps start end"
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 15 \
      -endpoint_path_count 1 -sort_by_slack] {
      puts $summary [format "%8.1f %s %s" [expr {[$path_end slack] * 1e12}] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
    }
  }
  close $summary
  utl::info FLW 905 "Summary of $stage in $path"
}
