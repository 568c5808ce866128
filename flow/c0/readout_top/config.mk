# Readout engine top, C0 revision: A0's floorplan and settings with C0's
# own hooks, around C0's bank slices and B1's formatter

c0_level_dir := $(dir $(lastword $(MAKEFILE_LIST)))
include $(c0_level_dir)../../readout_top/config.mk
C0_FLOW_DIR := $(FLOW_DIR)/c0

# Partitions: C0's slice and B1's formatter, whose abstracts, timing
# views and GDS the make rules name as PARTITION_VIEWS and
# C0_PARTITION_GDS. A0's settings append the views to the LEF and
# Liberty lists as written, so they follow PARTITION_VIEWS, while the
# GDS list is set anew.
PARTITION_VIEWS = $(PROJECT_ROOT)/build/c0/bank_slice/views/bank_slice $(PROJECT_ROOT)/build/b1/formatter/views/formatter
C0_PARTITION_GDS ?= $(PROJECT_ROOT)/build/c0/bank_slice/final/final.gds $(PROJECT_ROOT)/build/b1/formatter/final/final.gds
export ADDITIONAL_GDS = $(C0_PARTITION_GDS)

# Placement
# C0's placement hook stitches and places the spares as in A0. The top has
# no SRAM, so it fixes no SRAM gate. The summary goes under build/c0.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(C0_FLOW_DIR)/place_scan.tcl
export POST_DETAIL_PLACE_TCL = $(C0_FLOW_DIR)/report_place.tcl
export SRAM_GATES = 0

# Clock tree
# The top's own chains are stitched again by clock leaf, then A0's hook
# balances the partitions and cfg_clk and repairs. A0's settings assign
# their hook with an override, hence the overrides here.
override export POST_CTS_TCL = $(C0_FLOW_DIR)/readout_top/clock_chains.tcl

# Global routing and the ECO on the routed wires: the leaves lifted one
# cell a leaf
override export POST_GLOBAL_ROUTE_TCL = $(C0_FLOW_DIR)/readout_top/route_global.tcl
export POST_DETAIL_ROUTE_TCL = $(C0_FLOW_DIR)/readout_top/route_eco.tcl
