# Bank slice partition: hardened once, placed four times at the top

export DESIGN_NAME = bank_slice
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

# Outline of 92 x 177 um at the specification's starting utilization of
# 52%: 8,207 um2 of cells, taps and SRAMs enter global placement (run 12)
# over a core of 90.7 x 174.4 um. The height takes the two stacked 84 um
# SRAMs on the west edge.
export DIE_AREA = 0 0 91.8 176.58
export CORE_AREA = 0.54 1.08 91.26 175.5
export PLACE_DENSITY = 0.52

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/bank_slice/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# The larger spare group stands beside the scheduler's pick
export SPARE_LARGE_PATTERNS = u_read_scheduler.grant_q*
