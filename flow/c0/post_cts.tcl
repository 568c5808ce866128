# Behind the tree: the chains stitched again by clock leaf, then A0's
# repair and summary, then the SRAM clock pins checked

set c0_flow_dir [file dirname [info script]]
source $c0_flow_dir/scan_leaves.tcl
scan_leaves::restitch

source $::env(FLOW_DIR)/post_cts.tcl
source $c0_flow_dir/clock_check.tcl
