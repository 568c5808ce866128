# Clock tree, routing and finishing of a partition, on top of its own
# floorplan and placement settings (LAYOUT_LEVEL names the partition)

include $(dir $(lastword $(MAKEFILE_LIST)))$(LAYOUT_LEVEL)/config.mk

# Clock tree
# The flow's own repair after the tree would time the ports against the
# ideal clock, so it is left out and the hook reads the constraints again
# with the tree in place before it repairs.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# The tree builder's own bounds on skew and slew are given by the layout
# make include as CTS_LIMITS.
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -sink_clustering_enable -repair_clock_nets $(CTS_LIMITS)

# Timing repair
# Hold is repaired once, at the fast corner, on the extracted wires after
# detailed routing (flow/eco_procs.tcl).
export SETUP_SLACK_MARGIN = 0

# The placement bars every cell of a fractional drive, the HB delay cells
# among them. They are freed behind the tree for hold repair, which then
# took 2,113 cells in place of 2,350.
override export DONT_USE_CELLS := $(filter-out *xp*_ASAP7*,$(DONT_USE_CELLS)) \
  A*xp*_ASAP7* HAxp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* NAND*xp*_ASAP7* \
  NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*

# Global routing
# The hook repairs slew and setup. The stock repair is skipped, since it
# would repair hold as well, ahead of the routed wires.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Hold and slew ECO on the routed wires. The top has its own, which its
# config.mk names.
export POST_DETAIL_ROUTE_TCL ?= $(FLOW_DIR)/route_eco.tcl

# Antennas: the kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Fill
# Plain fillers of every flavour, whose rows differ in their implant, and
# no decap cells, because those placed after routing can break the
# spacing to wires that are already there. The platform appends its own
# fillers and decaps after this file, hence the override.
override export FILL_CELLS = $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/finish.tcl
