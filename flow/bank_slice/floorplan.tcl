# Bank slice floorplan: SRAMs, hold bands and pins

source $::env(FLOW_DIR)/floorplan_procs.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set band $::env(HOLD_BAND_WIDTH)

# SRAMs, unrotated with their pins facing inward. The descriptor SRAM and
# the first return-buffer SRAM are stacked on the west edge, the second
# return-buffer SRAM stands on the east edge across from the first. A few
# rows stay free at the south and north edges for the wires to the pins.
set descriptor [macro_named *desc*]
set return_buffers [lsearch -all -inline -not -exact [macros_named *] $descriptor]
if {[llength $return_buffers] != 2} {
  error "floorplan: expected two return-buffer SRAMs, found [llength $return_buffers]"
}
lassign $return_buffers return_west return_east
lassign [master_size $descriptor] sram_width sram_height

set edge_rows [expr {12 * [row_height]}]
set south_y [expr {$core_y0 + $edge_rows}]
# The stacked SRAMs stand six M4 tracks apart. Abutted, the upper SRAM's
# lowest pin lies 48 nm above the lower one's obstruction, and the router
# leaves an M4 spacing fault there.
set stack_gap [expr {6 * [layer_pitch M4]}]
set north_y [expr {$south_y + $sram_height + $stack_gap}]
set east_x [expr {$core_x1 - $sram_width}]
place_fixed $descriptor $core_x0 $south_y MY
place_fixed $return_west $core_x0 $north_y MY
place_fixed $return_east $east_x $north_y R0

# Halos and hold bands
foreach sram [list $descriptor $return_west $return_east] {
  set_macro_halo -macro_name [$sram getName] -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
  hold_band $sram $band
}

# South edge: read data nearest the descriptor SRAM, then the read address
set inner_x0 [expr {$core_x0 + 2.0}]
set inner_x1 [expr {$core_x1 - 2.0}]
set split [expr {$inner_x0 + 0.7 * ($inner_x1 - $inner_x0)}]
place_pin_row [ports_matching mem_rvalid mem_rready mem_rid* mem_rlast mem_rerror mem_rdata*] \
  south $inner_x0 $split
place_pin_row [ports_matching mem_arvalid mem_arready mem_arid* mem_arlen* mem_araddr*] \
  south $split $inner_x1

# North edge: lines and announcements between the return-buffer SRAMs,
# clock and reset in the middle of them, pass control and scan over the
# SRAMs, where the free rows carry their wires
set middle_x0 [expr {$core_x0 + $sram_width + $band}]
set middle_x1 [expr {$east_x - $band}]
set middle [expr {($middle_x0 + $middle_x1) / 2.0}]
place_pin_row [ports_matching ann_* line_avail line_credit] north $middle_x0 [expr {$middle - 1.0}]
place_pin_row [ports_matching core_clk rst_n] north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_pin_row [ports_matching line_valid line_error line_data*] north [expr {$middle + 1.0}] $middle_x1
place_pin_row [ports_matching ctl_* scan_en scan_in* scan_out*] north $inner_x0 [expr {$middle_x0 - 1.0}]
place_pin_row [ports_matching sts_*] north [expr {$middle_x1 + 1.0}] $inner_x1
