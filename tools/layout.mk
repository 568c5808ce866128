# Layout through detailed placement: OpenROAD-flow-scripts run on laypnr,
# with the settings and hooks of flow/. Each level is placed again when
# the content of one of its inputs changes. The stock flow's make runs one
# job at a time: under make -j it looks for the floorplan's SDC before the
# step that writes it has run.

LAYOUT_TOOL := /usr/local/bin/laypnr
LAYOUT_RUN := $(LAYOUT_TOOL) -threads 4 -exit
LAYOUT_VIEWER := openroad -threads 4 -no_init -exit
LAYOUT_KIT := $(FLOW_HOME)/platforms/asap7
LAYOUT_PARTITIONS := bank_slice formatter
LAYOUT_LEVELS := $(LAYOUT_PARTITIONS) readout_top
LAYOUT_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# Views of the kit for the abstracts and pictures: LVT, RVT and SLVT
# cells, the SRAMs, and per corner the Liberty files
LAYOUT_LEFS := $(LAYOUT_KIT)/lef/asap7_tech_1x_201209.lef \
  $(LAYOUT_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LAYOUT_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LAYOUT_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LAYOUT_KIT)/lef/fakeram_256x128.lef \
  $(LAYOUT_KIT)/lef/fakeram7_64x256.lef
LAYOUT_SRAM_LIBS := $(LAYOUT_KIT)/lib/NLDM/fakeram_256x128.lib $(LAYOUT_KIT)/lib/NLDM/fakeram7_64x256.lib
layout_corner_libs = $(foreach flavour,LVT RVT SLVT,$(filter-out %_250407.lib.gz,$(sort $(wildcard \
  $(LAYOUT_KIT)/lib/NLDM/asap7sc7p5t_*_$(flavour)_$(1)_nldm_2*.lib*)))) $(LAYOUT_SRAM_LIBS)
LAYOUT_CORNERS := slow:SS fast:FF typical:TT

help_lines += "place-LEVEL       floorplan, scan, power grid and placement of LEVEL into build/LEVEL"
help_lines += "check-floorplan-LEVEL  hold the placed LEVEL to the floorplan and scan targets"
help_lines += "layout-images     pictures of the finished levels in doc/images"
help_lines += "ci-place ci-floorplan  the bank slice placed and checked, as CI runs it"

.PHONY: FORCE $(addprefix place-,$(LAYOUT_LEVELS)) $(addprefix check-floorplan-,$(LAYOUT_LEVELS)) \
  ci-place ci-floorplan layout-images

# Flow files that every level reads. The power grids are named in each
# level's config.mk, which is among its own files.
LAYOUT_FLOW_FILES := flow/common.mk flow/constraints.sdc flow/floorplan_procs.tcl flow/tapcell.tcl \
  flow/scan_swap.tcl flow/scan_stitch.tcl flow/checks.tcl flow/checks_floorplan.tcl \
  flow/checks_place.tcl flow/report_place.tcl flow/write_def.tcl flow/spares.tcl
bank_slice_LAYOUT_EXTRA := flow/pdn_partition.tcl
formatter_LAYOUT_EXTRA := flow/pdn_partition.tcl
readout_top_LAYOUT_EXTRA := flow/pdn_top.tcl

# Netlist, constraints and flow files of one level. A trial can point
# LEVEL_NETLIST and LEVEL_SDC elsewhere, for example
#   make place-bank_slice bank_slice_NETLIST=build/layout/trial.v
define layout_level
$(1)_NETLIST ?= build/$(1)/synth/synth.v
$(1)_SDC ?= constraints/$(1).func.sdc
$(1)_LAYOUT_INPUTS = $$($(1)_NETLIST) $$($(1)_SDC) $$(wildcard constraints/$(1).budgets.sdc) \
  $$(LAYOUT_FLOW_FILES) $$($(1)_LAYOUT_EXTRA) $$(filter-out flow/$(1)/clock_%.tcl flow/$(1)/route_%.tcl,$$(wildcard flow/$(1)/*))

# Content of the inputs: the file changes only when one of them does
build/$(1)/layout.sha256: FORCE $$($(1)_NETLIST)
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_LAYOUT_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/placed.def: build/$(1)/layout.sha256
	@echo "Placing $(1): floorplan, scan, power grid, global and detailed placement"
	@rm -rf build/$(1)/orfs build/$(1)/stages build/$(1)/reports
	@mkdir -p build/$(1)/stages
	@$$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk \
	  OPENROAD_EXE=$$(LAYOUT_TOOL) \
	  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) \
	  LEVEL_SDC=$$(abspath $$($(1)_SDC)) \
	  place > build/$(1)/stages/flow.log 2>&1 || \
	  { tail -40 build/$(1)/stages/flow.log; grep -h "CHECK FAILED" build/$(1)/stages/flow.log; exit 1; }
	@for stage in $$(LAYOUT_STAGES); do \
	  cp build/$(1)/orfs/results/asap7/$(1)/base/$$$$stage.odb build/$(1)/stages/ && \
	  ODB_FILE=build/$(1)/stages/$$$$stage.odb DEF_FILE=build/$(1)/stages/$$$$stage.def \
	    $$(LAYOUT_RUN) flow/write_def.tcl > build/$(1)/stages/$$$$stage.def.log 2>&1 || exit 1; \
	done
	@cp build/$(1)/stages/3_5_place_dp.odb build/$(1)/placed.odb
	@ODB_FILE=build/$(1)/placed.odb VERILOG_FILE=build/$(1)/placed.v \
	  $$(LAYOUT_RUN) flow/write_netlist.tcl > build/$(1)/stages/placed.v.log 2>&1 \
	  || { tail -20 build/$(1)/stages/placed.v.log; exit 1; }
	@cp build/$(1)/stages/3_5_place_dp.def build/$(1)/placed.def
	@cat build/$(1)/reports/place_summary.txt

build/$(1)/placed.v build/$(1)/placed.odb: build/$(1)/placed.def
	@true

place-$(1): build/$(1)/placed.def

check-floorplan-$(1): build/$(1)/placed.def
	@CHECK_LEVEL=$(1) CHECK_DEF=build/$(1)/placed.def CHECK_CONFIG=flow/$(1)/config.mk \
	  CHECK_LEFS="$$(LAYOUT_LEFS) $$($(1)_VIEW_LEFS)" \
	  $$(LAYOUT_VIEWER) scripts/check_floorplan.tcl
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# The top places the partitions' abstracts
readout_top_VIEW_LEFS = $(foreach level,$(LAYOUT_PARTITIONS),build/$(level)/views/$(level).lef)
readout_top_VIEW_LIBS = $(foreach level,$(LAYOUT_PARTITIONS),$(foreach pair,$(LAYOUT_CORNERS),\
  build/$(level)/views/$(level)_$(firstword $(subst :, ,$(pair))).lib))
layout_view_libs = $(if $(filter readout_top,$(1)),$(foreach level,$(LAYOUT_PARTITIONS),build/$(level)/views/$(level)_$(2).lib))

# Abstracts of every routed level, the top's for hand-off: its LEF,
# written with the slow view, and a Liberty view per corner on the
# extracted wires, each corner in a session of its own
define layout_view
build/$(1)/views/$(1)_$(2).lib: build/$(1)/final/final.def build/$(1)/views.sha256
	@mkdir -p $$(@D)
	@echo "Abstract of $(1) at the $(2) corner"
	@env DESIGN_NAME=$(1) PLATFORM_DIR=$$(LAYOUT_KIT) LEVEL_SDC=$$(abspath $$($(1)_SDC)) \
	  ABSTRACT_LEFS="$$(LAYOUT_LEFS) $$($(1)_VIEW_LEFS)" \
	  ABSTRACT_LIBS="$$(call layout_corner_libs,$(3)) $$(call layout_view_libs,$(1),$(2))" \
	  ABSTRACT_ODB=build/$(1)/final/final.odb ABSTRACT_SPEF=build/$(1)/final/final.spef \
	  ABSTRACT_CORNER=$(2) ABSTRACT_LIB=$$@ \
	  $$(if $$(filter slow,$(2)),ABSTRACT_LEF=build/$(1)/views/$(1).lef) \
	  $$(LAYOUT_RUN) flow/abstract.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach pair,$(LAYOUT_CORNERS),$(eval \
  $(call layout_view,$(level),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))))
$(foreach level,$(LAYOUT_LEVELS),$(eval build/$(level)/views/$(level).lef: build/$(level)/views/$(level)_slow.lib))

build/%/views.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum flow/abstract.tcl $($*_SDC) $($*_VIEW_LEFS) $($*_VIEW_LIBS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/readout_top/views.sha256: $(readout_top_VIEW_LEFS) $(readout_top_VIEW_LIBS)
build/readout_top/layout.sha256: $(readout_top_VIEW_LEFS) $(readout_top_VIEW_LIBS)
readout_top_LAYOUT_INPUTS += $(readout_top_VIEW_LEFS) $(readout_top_VIEW_LIBS)

# Hand-off views of every level
LAYOUT_VIEWS := $(foreach level,$(LAYOUT_LEVELS),build/$(level)/views/$(level).lef \
  $(foreach pair,$(LAYOUT_CORNERS),build/$(level)/views/$(level)_$(firstword $(subst :, ,$(pair))).lib))
help_lines += "views             LEF and a Liberty view per corner of every routed level, in build/LEVEL/views"
views: $(LAYOUT_VIEWS)
.PHONY: views

# Continuous integration: the bank slice placed, with the flow's checks at
# the floorplan and after global placement, then held to the floorplan
# and scan targets. Equivalence takes the placed netlist.
ci-place: place-bank_slice

eqcheck_netlist_bank_slice := build/bank_slice/placed.v

ci-floorplan: check-floorplan-bank_slice

# Pictures of the finished levels for the documents
define layout_image
doc/images/$(1).png: build/$(1)/final/final.def
	@mkdir -p doc/images
	@IMAGE_LEFS="$$(LAYOUT_LEFS) $$($(1)_VIEW_LEFS)" IMAGE_DEF=build/$(1)/final/final.def \
	IMAGE_RESOLUTION=0.25 IMAGE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  $$(LAYOUT_VIEWER) flow/image.tcl > build/$(1)/stages/image.log 2>&1 \
	  || { tail -20 build/$(1)/stages/image.log; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_image,$(level))))

layout-images: $(foreach level,$(LAYOUT_LEVELS),doc/images/$(level).png)

# Clock tree, routing and finishing of a level. The stock flow goes on
# from the placed database in build/LEVEL/route, with the settings of
# flow/route.mk and the level's config.mk, one stage at a time. Each stage
# keeps its database and runs again only when the content of its hooks,
# of those settings or of the stage before it changes. A stage whose
# database comes out the same leaves the later ones as they are. The
# finished DEF, GDS and netlist go to build/LEVEL/final.
help_lines += "route-LEVEL       clock tree, timing repair and routing of a partition into build/LEVEL/route"
help_lines += "final-LEVEL       fill, final report and GDS of a routed partition into build/LEVEL/final"

# laypnr's tree builder spends skew on timing unless it is bounded. The
# slew aim at the slow corner keeps the clock pins under 60 ps at typical.
ROUTE_CTS_LIMITS := -max_skew 30 -max_slew 45

ROUTE_CTS_FILES := flow/route.mk flow/cts.tcl flow/post_cts.tcl flow/report_route.tcl
ROUTE_GRT_FILES := flow/route.mk flow/route.tcl
ROUTE_DRT_FILES := flow/route.mk flow/eco_procs.tcl flow/route_eco.tcl
ROUTE_FINAL_FILES := flow/route.mk flow/finish.tcl scripts/gds_stamp.py

.PHONY: $(addprefix route-,$(LAYOUT_LEVELS)) $(addprefix final-,$(LAYOUT_LEVELS))

# The merge writes the time into the GDS, so the same layout gave a new
# file each run and the levels that read it ran again. The final GDS is
# written once more without dates, and read back and compared.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call route_flow,LEVEL,TARGETS,LOG): the stock flow's own targets on
# the level's route folder, one after the other: under make -j they ran
# side by side, and the fill step read the routed database of the run
# before
define route_flow
	@$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/route.mk LAYOUT_LEVEL=$(1) \
	  WORK_HOME=$(CURDIR)/build/$(1)/route \
	  OPENROAD_EXE=$(LAYOUT_TOOL) \
	  SYNTH_NETLIST_FILES=$(abspath $($(1)_NETLIST)) \
	  LEVEL_SDC=$(abspath $($(1)_SDC)) \
	  CTS_LIMITS="$(ROUTE_CTS_LIMITS)" \
	  $(2) > build/$(1)/route/$(3).log 2>&1 || \
	  { tail -40 build/$(1)/route/$(3).log; exit 1; }
endef

# $(call route_stamp,LEVEL,STAGE,INPUTS,SETTINGS)
define route_stamp
build/$(1)/route/$(2).sha256: FORCE $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $(3) $(LAYOUT_TOOL); echo "$(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define layout_route
$(1)_ROUTE_RESULTS := build/$(1)/route/results/asap7/$(1)/base

$(call route_stamp,$(1),cts,build/$(1)/placed.odb $(ROUTE_CTS_FILES) flow/$(1)/config.mk $(wildcard flow/$(1)/clock_*.tcl),$(ROUTE_CTS_LIMITS))
$(call route_stamp,$(1),grt,$$($(1)_ROUTE_RESULTS)/4_cts.odb $(ROUTE_GRT_FILES) flow/$(1)/config.mk $(wildcard flow/$(1)/route_global.tcl flow/$(1)/clock_procs.tcl))
$(call route_stamp,$(1),drt,$$($(1)_ROUTE_RESULTS)/5_1_grt.odb $(ROUTE_DRT_FILES) flow/$(1)/config.mk $(wildcard flow/$(1)/route_*.tcl))
$(call route_stamp,$(1),final,$$($(1)_ROUTE_RESULTS)/5_route.odb $(ROUTE_FINAL_FILES) flow/$(1)/config.mk)

# The placed database and its constraints start the route folder
$$($(1)_ROUTE_RESULTS)/4_cts.odb: build/$(1)/route/cts.sha256
	@echo "Clock tree of $(1), with setup repair"
	@mkdir -p $$(@D)
	@cp build/$(1)/placed.odb $$(@D)/3_place.odb
	@cp build/$(1)/orfs/results/asap7/$(1)/base/3_place.sdc $$(@D)/3_place.sdc
	$(call route_flow,$(1),do-cts,cts)
	@head -12 build/$(1)/route/reports/asap7/$(1)/base/route_cts.txt

$$($(1)_ROUTE_RESULTS)/5_1_grt.odb: build/$(1)/route/grt.sha256
	@echo "Global routing of $(1), with setup and hold repair"
	$(call route_flow,$(1),do-5_1_grt,grt)
	@head -12 build/$(1)/route/reports/asap7/$(1)/base/route_grt.txt

$$($(1)_ROUTE_RESULTS)/5_route.odb: build/$(1)/route/drt.sha256
	@echo "Detailed routing and fillers of $(1)"
	$(call route_flow,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,drt)
	@grep -h "Total number of violations\|Number of violations" build/$(1)/route/logs/asap7/$(1)/base/5_2_route.log | tail -1

build/$(1)/final/final.def: build/$(1)/route/final.sha256
	@echo "Final report and GDS of $(1)"
	$(call route_flow,$(1),do-finish do-gds,final)
	@mkdir -p $$(@D)
	@cp $$($(1)_ROUTE_RESULTS)/6_final.def $$(@D)/final.def
	@$$(GDS_PYTHON) scripts/gds_stamp.py $$($(1)_ROUTE_RESULTS)/6_final.gds $$(@D)/final.gds \
	  > build/$(1)/route/stamp.log 2>&1 || { cat build/$(1)/route/stamp.log; exit 1; }
	@cp $$($(1)_ROUTE_RESULTS)/6_final.v $$(@D)/final.v
	@cp $$($(1)_ROUTE_RESULTS)/6_final.odb $$(@D)/final.odb
	@cp $$($(1)_ROUTE_RESULTS)/6_final.spef $$(@D)/final.spef
	@head -12 build/$(1)/route/reports/asap7/$(1)/base/route_final.txt

build/$(1)/final/final.gds build/$(1)/final/final.v build/$(1)/final/final.odb build/$(1)/final/final.spef: build/$(1)/final/final.def
	@true

route-$(1): $$($(1)_ROUTE_RESULTS)/5_route.odb

final-$(1): build/$(1)/final/final.def
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_route,$(level))))
