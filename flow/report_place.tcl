# Placement figures for the run record, before and after a setup repair

# Placed cells (no taps, fill, decap or macros), their SLVT share, slack
# at the slow corner in ps, and the worst paths with the cells between
# their two ends
proc write_summary {path} {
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

  set worst [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] * 1e12 : 0.0}]
  set failing [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set tns 0.0
  foreach path_end $failing {
    set tns [expr {$tns + [$path_end slack] * 1e12}]
  }

  set summary [open $path w]
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $area]"
  puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
  puts $summary "wns_ps [format %.1f $wns]"
  puts $summary "tns_ps [format %.1f $tns]"
  puts $summary "failing_endpoints [llength $failing]"
  puts $summary "\nslack_ps cells buffers start end"
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 40 \
    -endpoint_path_count 1 -sort_by_slack] {
    set on_path {}
    foreach point [$path_end points] {
      set inst [[$point pin] instance]
      if {$inst ne "NULL" && [get_full_name $inst] ni $on_path} {
        lappend on_path [get_full_name $inst]
      }
    }
    if {[[$path_end startpoint] instance] ne "NULL"} {
      set on_path [lrange $on_path 1 end]
    }
    if {[[$path_end pin] instance] ne "NULL"} {
      set on_path [lrange $on_path 0 end-1]
    }
    set buffers 0
    foreach name $on_path {
      if {[regexp {^(BUF|INV|HB)} [get_property [get_cells $name] ref_name]]} {
        incr buffers
      }
    }
    puts $summary [format "%8.1f %5d %7d %s %s" [expr {[$path_end slack] * 1e12}] \
      [llength $on_path] $buffers [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
  }
  close $summary
  utl::info FLW 904 "Placement: $cells cells, WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
}

set summary_dir $::env(PROJECT_ROOT)/build/$::env(DESIGN_NAME)/reports
file mkdir $summary_dir
write_summary $summary_dir/place_before_repair.txt

# Setup repair where setup fails, so that the paths left show what the
# RTL must change. Hold waits for the clock tree, because with ideal
# clocks it would pad paths that the tree will change.
if {[sta::worst_slack -max] < 0} {
  repair_timing_helper -setup
  detailed_placement
  estimate_parasitics -placement
}
write_summary $summary_dir/place_summary.txt
