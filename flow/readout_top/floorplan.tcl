# Top floorplan: partitions at their slots, then the pins

source $::env(FLOW_DIR)/floorplan_procs.tcl

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set channel $::env(CHANNEL_WIDTH)

# Slots keep the partitions' M5 pins on the top's M5 tracks
set track [layer_pitch M5]

# Four slices in a row along the south edge, 0 to 3 west to east, all R0.
# A band of 44 rows (11.9 um) below them holds the memory port stages. With
# 36 rows, global routing overflowed along the pins of memory port 1.
set slices [macros_of bank_slice]
if {[llength $slices] != 4} {
  error "floorplan: expected four bank slices, found [llength $slices]"
}
lassign [master_size [lindex $slices 0]] slice_width slice_height
set row_width [expr {4 * $slice_width + 3 * $channel}]
set row_x0 [expr {($die_x0 + $die_x1 - $row_width) / 2.0}]
set slice_y [snap [expr {$core_y0 + 44 * [row_height]}] $track]
# The slices' pitch is snapped down to the track pitch, so that every
# channel stays within CHANNEL_WIDTH. Snapping each position apart let one
# channel come out 24 nm wide of it.
set slice_pitch [expr {floor(($slice_width + $channel) / $track + 1e-9) * $track}]
set row_x0 [snap $row_x0 $track]
set slice_x {}
foreach slice $slices {
  set x [snap [expr {$row_x0 + [llength $slice_x] * $slice_pitch}] $track]
  place_fixed $slice $x $slice_y R0
  lappend slice_x $x
}

# Formatter above slices 1 and 2, one channel above the row, centred on
# the pair of M7 straps nearest the middle. Static drop analysis feeds a
# partition's current into the middle of each of its M6 supply pins, so
# the formatter's share ran along 7 um of its 0.29 um pins to the next M7
# strap and read 2.29% (run 09, limit 2%), where the slices, whose middles
# lie 0.7 um from a pair, read 0.35%.
set formatter [lindex [macros_of formatter] 0]
lassign [master_size $formatter] formatter_width formatter_height
set middle [expr {([lindex $slice_x 1] + [lindex $slice_x 2] + $slice_width) / 2.0}]
set strap_pitch $::env(TOP_STRAP_PITCH)
set pair_x [expr {$core_x0 + $::env(TOP_STRAP_OFFSET) + $::env(TOP_STRAP_WIDTH)}]
set middle [expr {$pair_x + round(($middle - $pair_x) / $strap_pitch) * $strap_pitch}]
set formatter_x [snap [expr {$middle - $formatter_width / 2.0}] $track]
set formatter_y [snap [expr {$slice_y + $slice_height + $channel}] $track]
place_fixed $formatter $formatter_x $formatter_y R0

# Halos keep rows and cells off the partitions' edges
foreach partition [macros_named *] {
  set_macro_halo -macro_name [$partition getName] -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
}

# South edge: each memory channel under its slice
for {set index 0} {$index < 4} {incr index} {
  set x [lindex $slice_x $index]
  place_pin_row [ports_matching mem${index}_r* mem${index}_ar*] south [expr {$x + 1.0}] [expr {$x + $slice_width - 1.0}]
}

# North edge: register interface to the west, clocks and resets, then the
# stream in the middle above the formatter
set stream_x0 [expr {$formatter_x + 0.3 * $formatter_width}]
set stream_x1 [expr {$formatter_x + 0.7 * $formatter_width}]
place_pin_row [ports_matching reg_*] north [expr {$core_x0 + 2.0}] [expr {$formatter_x - 2.0}]
place_pin_row [ports_matching core_clk cfg_clk core_rst_n cfg_rst_n] north [expr {$stream_x0 - 12.0}] [expr {$stream_x0 - 2.0}]
place_pin_row [ports_matching dma_tvalid dma_tready dma_tlast dma_tkeep* dma_tdata*] north $stream_x0 $stream_x1

# Scan: inputs and the enable on the west edge, outputs on the east edge
set band_y0 [expr {$slice_y + 20.0}]
set band_y1 [expr {$slice_y + $slice_height - 20.0}]
place_pin_row [ports_matching scan_en scan_in*] west $band_y0 $band_y1
place_pin_row [ports_matching scan_out*] east $band_y0 $band_y1
