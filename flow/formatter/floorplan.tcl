# Formatter floorplan: staging SRAMs, hold bands and pins

source $::env(FLOW_DIR)/floorplan_procs.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set band $::env(HOLD_BAND_WIDTH)

# Staging SRAMs at the north edge by the dma_ pins, unrotated and facing
# each other across the staging logic. The gap leaves 38 um of rows
# between the two hold bands.
set staging [macros_named *]
if {[llength $staging] != 2} {
  error "floorplan: expected two staging SRAMs, found [llength $staging]"
}
lassign $staging stage_west stage_east
lassign [master_size $stage_west] sram_width sram_height
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set gap 48.0
set sram_y [on_track_y $stage_west [expr {$core_y1 - $sram_height}]]
set west_x [snap [expr {$middle - $gap / 2.0 - $sram_width}] [site_width]]
set east_x [snap [expr {$middle + $gap / 2.0}] [site_width]]
place_fixed $stage_west $west_x $sram_y MY
place_fixed $stage_east $east_x $sram_y R0

# Halos and hold bands
foreach sram $staging {
  set_macro_halo -macro_name [$sram getName] -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
  hold_band $sram $band
}

# North edge: the stream between the SRAMs
set stream_x0 [expr {$west_x + $sram_width + 1.0}]
set stream_x1 [expr {$east_x - 1.0}]
place_pin_row [ports_matching dma_tvalid dma_tready dma_tlast dma_tkeep* dma_tdata*] \
  north $stream_x0 $stream_x1

# South edge: each slice's announcement, tokens and credits as close
# above that slice as the width allows (the formatter spans slices 1 and
# 2), clock, reset, pass control and scan, then the merged lines from the
# spine in the middle
proc slice_ports {slice} {
  set ts_lsb [expr {$slice * 64}]
  set len_lsb [expr {$slice * 17}]
  set names {}
  foreach name {ann_valid ann_tag ann_end ann_take line_avail line_credit} {
    lappend names "$name\[$slice\]"
  }
  for {set bit 0} {$bit < 17} {incr bit} {
    lappend names "ann_len\[[expr {$len_lsb + $bit}]\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "ann_ts\[[expr {$ts_lsb + $bit}]\]"
  }
  return $names
}

set width [expr {$core_x1 - $core_x0}]
set slice_rows [list \
  0 [expr {$core_x0 + 1.0}] [expr {$core_x0 + 0.08 * $width}] \
  1 [expr {$core_x0 + 0.10 * $width}] [expr {$core_x0 + 0.30 * $width}] \
  2 [expr {$core_x0 + 0.70 * $width}] [expr {$core_x0 + 0.90 * $width}] \
  3 [expr {$core_x0 + 0.92 * $width}] [expr {$core_x1 - 1.0}]]
foreach {slice begin end} $slice_rows {
  place_pin_row [slice_ports $slice] south $begin $end
}
place_pin_row [ports_matching core_clk rst_n ctl_* sts_* scan_en scan_in* scan_out*] south \
  [expr {$core_x0 + 0.31 * $width}] [expr {$core_x0 + 0.36 * $width}]
place_pin_row [ports_matching line_valid line_error line_data*] south \
  [expr {$core_x0 + 0.37 * $width}] [expr {$core_x0 + 0.64 * $width}]
