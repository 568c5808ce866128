# Readout engine top: port stages, register block, pass control and the
# spine, around the placed partitions' abstracts

export DESIGN_NAME = readout_top
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/common.mk

# Die of 412 x 267 um (1.54:1): four slices in a row along the south edge
# with 12 um channels, the formatter above slices 1 and 2, a band of 12 um
# along the south edge for the memory port stages and one of 14 um along
# the north edge for the dma_ stage. With a north band of 9 um the dma_
# stage's FIFO spilled into the channel and global routing overflowed
# above the formatter's stream pins.
export DIE_AREA = 0 0 412.02 266.76
export CORE_AREA = 0.54 1.08 411.48 265.68

# The port stages must pack into the edge bands by their pins. At a
# density of 0.30 the placer pushed most of the dma_ stage out of the
# north band into the regions beside the formatter.
export PLACE_DENSITY = 0.50

# The channel between the rows carries every wire from west to east below
# M7. At a density of 0.60 the placer packed 2,338 cells of pass control
# and register logic into its part above slices 0 and 1, and detailed
# routing left 746 markers there, most of them end-of-line spacing on M2
# and M4 by crowded pins. A soft blockage over that part moved the logic
# north but overflowed global routing along the rest of the channel. Here
# the density is lowered and global placement counts a free site on each
# side of every cell. Legalization keeps no such padding, since the fixed
# spares and scan port flops abut and fail its padding check.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CHANNEL_WIDTH = 12.0

# No rows in the channels between the slices. With rows there, the placer
# filled the channel between slices 1 and 2 with 700 cells of the port and
# spine stages, and global routing found 862 nets to take through it
# across 824 tracks.
export MACRO_ROWS_HALO_X = 6.0

# Partitions as hardened blocks: abstracts of the routed partitions, one
# timing view a corner, and their GDS for the merge
PARTITION_VIEWS = $(PROJECT_ROOT)/build/bank_slice/views/bank_slice $(PROJECT_ROOT)/build/formatter/views/formatter
export ADDITIONAL_LEFS += $(addsuffix .lef,$(PARTITION_VIEWS))
export SLOW_LIB_FILES += $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export FAST_LIB_FILES += $(addsuffix _fast.lib,$(PARTITION_VIEWS))
export ADDITIONAL_GDS += $(PROJECT_ROOT)/build/bank_slice/final/final.gds $(PROJECT_ROOT)/build/formatter/final/final.gds

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/readout_top/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl

# M7 straps of the top grid, a VDD and a VSS strap each pitch, which the
# floorplan centres the formatter on
export TOP_STRAP_WIDTH = 0.544
export TOP_STRAP_PITCH = 10.8
export TOP_STRAP_OFFSET = 2.0
export MAX_ROUTING_LAYER = M7

# The channel between the rows is the only way east and west across the
# die below M7, so the global router is allowed more of each track there.
# At the platform's 25% on every layer, 0.8% of the die overflowed, most of
# it along the channel above slices 0 and 1.
export FASTROUTE_TCL = $(FLOW_DIR)/readout_top/fastroute.tcl

# The larger spare group stands beside the interrupt logic
export SPARE_LARGE_PATTERNS = u_reg_block.irq*

# Clock tree: the designed trunk goes in ahead of the tree builder, and
# the partitions and cfg_clk are delayed to the top's registers after it.
# The flow's settings for the tree are assigned after this file, hence the
# overrides.
override export PRE_CTS_TCL = $(FLOW_DIR)/readout_top/clock_trunk.tcl
override export POST_CTS_TCL = $(FLOW_DIR)/readout_top/clock_balance.tcl

# Global routing: the top's own hook lifts the early clock leaves and
# repairs with its own margins. The partitions' hook is assigned after
# this file, hence the override.
# The stock repair on the global routes is skipped, since it would repair
# hold before the leaves are lifted: on the first top it added 5,761 hold
# buffers there, and stopped at its buffer limit.
override export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/readout_top/route_global.tcl
override export SKIP_INCREMENTAL_REPAIR = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/readout_top/final_rc.tcl

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/readout_top/route_eco.tcl
