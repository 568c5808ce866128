# Settings shared by the bank slice, the formatter and the top

export PLATFORM = asap7
export FLOW_DIR
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
export WORK_HOME = $(PROJECT_ROOT)/build/$(DESIGN_NAME)/orfs
export NUM_CORES = 4

# Synthesis results and constraints. The flow copies its SDC away from
# constraints/, where the level's SDC sources its budget file, so it is
# given a one-line file that sources the level's SDC where it lies.
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/$(DESIGN_NAME)/synth/synth.v
export LEVEL_SDC ?= $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc
export SDC_FILE = $(FLOW_DIR)/constraints.sdc

# Libraries: LVT is the base flavour, synthesis also takes RVT, and SLVT
# is left to repair within its 25% share. Both corners carry the SRAMs'
# views, which are typical-only.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS += $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Every flop must have a scan twin, so flops without one are barred. The
# platform's own list is assigned after this file, hence the override.
SCANLESS_FLOPS = DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx*
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* $(SCANLESS_FLOPS)

# Floorplan
export PLACE_SITE = asap7sc7p5t
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_PDN_TCL = $(FLOW_DIR)/checks_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export HOLD_BAND_WIDTH = 5.0
export TAP_DISTANCE = 25

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Spare groups, made after the first global placement (flow/spares.tcl).
# Groups stand on a 34 um grid and wherever a point of the rows is still
# over 26 um from every group, which leaves room under the 30 um that the
# architecture asks for, since a group's cells spread a few um about its
# centre. The spares take 2.6% of the cell area at that point, so that
# they keep 2% once the tree and repair have added their cells.
export SPARE_GRID = 34
export SPARE_RADIUS = 26
export SPARE_SHARE = 2.6
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/checks_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
