# Bank slice, C0 revision: A0's floorplan and settings with C0's own hooks

c0_level_dir := $(dir $(lastword $(MAKEFILE_LIST)))
include $(c0_level_dir)../../bank_slice/config.mk
C0_FLOW_DIR := $(FLOW_DIR)/c0

# Placement
# The scan hook stitches as A0's and then fixes each SRAM's clock gate
# beside its SRAM, so that the tree builder takes the gate as a sink.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(C0_FLOW_DIR)/place_scan.tcl
export POST_DETAIL_PLACE_TCL = $(C0_FLOW_DIR)/report_place.tcl
export SRAM_GATES ?= 3

# Clock tree
# The nets behind the SRAM gates are held as they are while the tree is
# built, and the chains are stitched again by clock leaf before A0's
# repair behind the tree. The route settings assign A0's hooks after this
# file, hence the overrides.
override export PRE_CTS_TCL = $(C0_FLOW_DIR)/pre_cts.tcl
override export POST_CTS_TCL = $(C0_FLOW_DIR)/post_cts.tcl

# ECO on the routed wires
override export POST_DETAIL_ROUTE_TCL = $(C0_FLOW_DIR)/bank_slice/route_eco.tcl
