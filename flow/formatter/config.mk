# Formatter partition: one instance above slices 1 and 2

export DESIGN_NAME = formatter
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

# Outline of 194 x 51 um at the specification's starting utilization of
# 54%: 5,113 um2 of cells, taps and SRAMs enter global placement (run 12)
# over a core of 193.3 x 48.9 um. The 46.8 um staging SRAMs stand
# unrotated, so the height cannot go below 51 um.
export DIE_AREA = 0 0 194.4 51.03
export CORE_AREA = 0.54 1.08 193.86 49.95
export PLACE_DENSITY = 0.54

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/formatter/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6
