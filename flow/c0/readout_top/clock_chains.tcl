# Behind the C0 top's tree: its own chains stitched again by clock leaf,
# then A0's balance of the partitions and cfg_clk, which ends with A0's
# repair behind the tree

source $::env(FLOW_DIR)/c0/scan_leaves.tcl
scan_leaves::restitch

source $::env(FLOW_DIR)/readout_top/clock_balance.tcl
