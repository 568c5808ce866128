# Formatter partition: one instance above slices 1 and 2

export DESIGN_NAME = formatter
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

# Outline of 211 x 51 um at 54% utilization. The 46.8 um staging SRAMs
# stand unrotated, so the height cannot go below 51 um.
export DIE_AREA = 0 0 211.14 51.03
export CORE_AREA = 0.54 1.08 210.6 49.95
export PLACE_DENSITY = 0.54

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/formatter/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6
