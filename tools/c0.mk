# C0's slice and top, from synthesis to views, as A0's but from
# flow/c0/LEVEL and the sources of build/c0, into build/c0/LEVEL

C0_BUILD := build/c0
C0_LEVELS := bank_slice readout_top

help_lines += "c0-synth-LEVEL    C0's synthesis of LEVEL (bank_slice, readout_top) into build/c0/LEVEL/synth"
help_lines += "c0-place-LEVEL    C0's floorplan, scan, SRAM gates and placement of LEVEL into build/c0/LEVEL"
help_lines += "c0-route-LEVEL    C0's clock tree, chains by clock leaf and routing of LEVEL"
help_lines += "c0-final-LEVEL    C0's fill, final report and GDS of LEVEL into build/c0/LEVEL/final"
help_lines += "c0-views-LEVEL    C0's LEF and Liberty views of LEVEL into build/c0/LEVEL/views"
help_lines += "c0-check-floorplan-LEVEL  floorplan and scan targets of C0's LEVEL, chains read after the tree"
help_lines += "c0-check-floorplan-selftest  the same check on the C0 slice with one scan input cut, which must fail"
help_lines += "c0-hold-classes-LEVEL  hold cells of C0's routed LEVEL by endpoint class"

.PHONY: $(foreach stage,synth place route final views check-floorplan hold-classes,$(addprefix c0-$(stage)-,$(C0_LEVELS))) \
  c0-check-floorplan-selftest

# Sources
# make c0 writes the patched RTL and its design files. The top's file
# lists the partitions too, which synthesis takes as black boxes.
c0_design_file_bank_slice := $(C0_BUILD)/designs/bank_slice.json
c0_design_file_readout_top := $(C0_BUILD)/design.json
c0_rtl_files = $(if $(wildcard $(c0_design_file_$(1))),$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(c0_design_file_$(1))))

# ---- Synthesis -----------------------------------------------------------

c0_synth_inputs = tools/synth.tcl $(wildcard constraints/$(1).*.sdc) /opt/signoff/sdc.tcl \
  $(c0_design_file_$(1)) $(call c0_rtl_files,$(1))

define c0_synth
$(C0_BUILD)/$(1)/stamp/synth.sha256: FORCE
	@test -f $(c0_design_file_$(1)) || { echo "$(c0_design_file_$(1)) is missing: run make c0"; exit 1; }
	$$(call stamp,$$@,$$(call c0_synth_inputs,$(1)),$$(kit_libs) $$(sram_libs) boxes $$(boxes_$(1)))

$(C0_BUILD)/$(1)/synth/synth.v: $(C0_BUILD)/$(1)/stamp/synth.sha256
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@echo "C0 synthesis of $(1)"
	@gatesyn tools/synth.tcl $(1) $$(@D) constraints/$(1).func.sdc $$(threads) "$$(boxes_$(1))" \
	    $$(call c0_rtl_files,$(1)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@! grep -h "SDC-0" $$(@D)/synth.log
	@grep -h "FLOW-040" $$(@D)/synth.log

c0-synth-$(1): $(C0_BUILD)/$(1)/synth/synth.v
endef
$(foreach level,$(C0_LEVELS),$(eval $(call c0_synth,$(level))))

# ---- Placement -----------------------------------------------------------
# The stock flow under flow/c0/LEVEL/config.mk, which takes A0's settings
# of the level and changes only C0's hooks. Each level's netlist and SDC
# can be pointed elsewhere for a trial (c0_NETLIST_bank_slice=...).

c0_NETLIST_bank_slice ?= $(C0_BUILD)/bank_slice/synth/synth.v
c0_NETLIST_readout_top ?= $(C0_BUILD)/readout_top/synth/synth.v
c0_SDC_bank_slice ?= constraints/bank_slice.func.sdc
c0_SDC_readout_top ?= constraints/readout_top.func.sdc

# C0's hooks by stage: the placement's, and those of the clock tree
C0_PLACE_FILES := $(wildcard flow/c0/place_*.tcl) flow/c0/report_place.tcl
C0_CTS_FILES := flow/c0/pre_cts.tcl flow/c0/scan_leaves.tcl flow/c0/post_cts.tcl flow/c0/clock_check.tcl

# The top reads C0's slice and B1's formatter: their abstracts, timing
# views and GDS. Its config.mk takes them from PARTITION_VIEWS and
# C0_PARTITION_GDS. B1's formatter files are only read here, never made:
# their content enters the hashes, and a missing one stops the stage.
c0_partition_views := $(C0_BUILD)/bank_slice/views/bank_slice build/b1/formatter/views/formatter
c0_partition_gds := $(C0_BUILD)/bank_slice/final/final.gds build/b1/formatter/final/final.gds
c0_VIEW_LEFS_readout_top := $(addsuffix .lef,$(c0_partition_views))
c0_VIEW_LIBS_readout_top := $(foreach view,$(c0_partition_views),$(foreach corner,slow fast typical,$(view)_$(corner).lib))
c0_view_libs = $(if $(filter readout_top,$(1)),$(addsuffix _$(2).lib,$(c0_partition_views)))
c0_level_settings_readout_top := PARTITION_VIEWS="$(abspath $(c0_partition_views))" \
  C0_PARTITION_GDS="$(abspath $(c0_partition_gds))"

# Settings that the rules give the flow, which the stage hashes cover
c0_flow_settings = DESIGN_CONFIG=$(CURDIR)/flow/c0/$(1)/config.mk OPENROAD_EXE=$(LAYOUT_TOOL) \
  WORK_HOME=$(CURDIR)/$(C0_BUILD)/$(1)/orfs SYNTH_NETLIST_FILES=$(abspath $(c0_NETLIST_$(1))) \
  LEVEL_SDC=$(abspath $(c0_SDC_$(1))) $(c0_level_settings_$(1))

c0_place_inputs = $(c0_NETLIST_$(1)) $(c0_SDC_$(1)) $(wildcard constraints/$(1).budgets.sdc) \
  $(LAYOUT_FLOW_FILES) $($(1)_LAYOUT_EXTRA) \
  $(filter-out flow/$(1)/clock_%.tcl flow/$(1)/route_%.tcl,$(wildcard flow/$(1)/*)) \
  $(C0_PLACE_FILES) $(filter-out flow/c0/$(1)/clock_%.tcl flow/c0/$(1)/route_%.tcl,$(wildcard flow/c0/$(1)/*)) \
  $(c0_VIEW_LEFS_$(1)) $(c0_VIEW_LIBS_$(1))

define c0_place
$(C0_BUILD)/$(1)/layout.sha256: FORCE $$(c0_NETLIST_$(1)) $$(filter $(C0_BUILD)/%,$$(c0_VIEW_LEFS_$(1)) $$(c0_VIEW_LIBS_$(1)))
	@mkdir -p $$(@D)
	@sha256sum $$(call c0_place_inputs,$(1)) $$(LAYOUT_TOOL) > $$@.new
	@echo '$$(call c0_flow_settings,$(1))' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(C0_BUILD)/$(1)/placed.def: $(C0_BUILD)/$(1)/layout.sha256
	@echo "C0 placement of $(1): floorplan, scan, SRAM gates, power grid, global and detailed placement"
	@rm -rf $(C0_BUILD)/$(1)/orfs $(C0_BUILD)/$(1)/stages $(C0_BUILD)/$(1)/reports
	@mkdir -p $(C0_BUILD)/$(1)/stages
	@$$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile $$(call c0_flow_settings,$(1)) \
	  place > $(C0_BUILD)/$(1)/stages/flow.log 2>&1 || \
	  { tail -40 $(C0_BUILD)/$(1)/stages/flow.log; grep -h "CHECK FAILED" $(C0_BUILD)/$(1)/stages/flow.log; exit 1; }
	@for stage in $$(LAYOUT_STAGES); do \
	  cp $(C0_BUILD)/$(1)/orfs/results/asap7/$(1)/base/$$$$stage.odb $(C0_BUILD)/$(1)/stages/ && \
	  ODB_FILE=$(C0_BUILD)/$(1)/stages/$$$$stage.odb DEF_FILE=$(C0_BUILD)/$(1)/stages/$$$$stage.def \
	    $$(LAYOUT_RUN) flow/write_def.tcl > $(C0_BUILD)/$(1)/stages/$$$$stage.def.log 2>&1 || exit 1; \
	done
	@cp $(C0_BUILD)/$(1)/stages/3_5_place_dp.odb $(C0_BUILD)/$(1)/placed.odb
	@ODB_FILE=$(C0_BUILD)/$(1)/placed.odb VERILOG_FILE=$(C0_BUILD)/$(1)/placed.v \
	  $$(LAYOUT_RUN) flow/write_netlist.tcl > $(C0_BUILD)/$(1)/stages/placed.v.log 2>&1 \
	  || { tail -20 $(C0_BUILD)/$(1)/stages/placed.v.log; exit 1; }
	@cp $(C0_BUILD)/$(1)/stages/3_5_place_dp.def $(C0_BUILD)/$(1)/placed.def
	@grep -h "SRAM gate" $(C0_BUILD)/$(1)/stages/flow.log || true
	@cat $(C0_BUILD)/$(1)/reports/place_summary.txt

$(C0_BUILD)/$(1)/placed.v $(C0_BUILD)/$(1)/placed.odb: $(C0_BUILD)/$(1)/placed.def
	@true

c0-place-$(1): $(C0_BUILD)/$(1)/placed.def
endef
$(foreach level,$(C0_LEVELS),$(eval $(call c0_place,$(level))))

# ---- Clock tree, routing and final ---------------------------------------
# A0's route settings (flow/route.mk) on top of C0's config.mk, which
# route.mk includes as LAYOUT_LEVEL c0/LEVEL.

define c0_route_flow
	@$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/route.mk LAYOUT_LEVEL=c0/$(1) \
	  WORK_HOME=$(CURDIR)/$(C0_BUILD)/$(1)/route \
	  OPENROAD_EXE=$(LAYOUT_TOOL) \
	  SYNTH_NETLIST_FILES=$(abspath $(c0_NETLIST_$(1))) \
	  LEVEL_SDC=$(abspath $(c0_SDC_$(1))) \
	  CTS_LIMITS="$(ROUTE_CTS_LIMITS)" $(c0_level_settings_$(1)) \
	  $(2) > $(C0_BUILD)/$(1)/route/$(3).log 2>&1 || \
	  { tail -40 $(C0_BUILD)/$(1)/route/$(3).log; exit 1; }
endef

# $(call c0_route_stamp,LEVEL,STAGE,INPUTS,SETTINGS)
define c0_route_stamp
$(C0_BUILD)/$(1)/route/$(2).sha256: FORCE $(3)
	@mkdir -p $$(@D)
	@sha256sum $(3) $(LAYOUT_TOOL) > $$@.new
	@echo '$(4)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

c0_configs = flow/$(1)/config.mk flow/c0/$(1)/config.mk
c0_route_settings = $(ROUTE_CTS_LIMITS) $(c0_level_settings_$(1))

define c0_route
c0_results_$(1) := $(C0_BUILD)/$(1)/route/results/asap7/$(1)/base

$(call c0_route_stamp,$(1),cts,$(C0_BUILD)/$(1)/placed.odb $(ROUTE_CTS_FILES) $(C0_CTS_FILES) $(call c0_configs,$(1)) \
  $(wildcard flow/$(1)/clock_*.tcl flow/c0/$(1)/clock_*.tcl),$(call c0_route_settings,$(1)))
$(call c0_route_stamp,$(1),grt,$$(c0_results_$(1))/4_cts.odb $(ROUTE_GRT_FILES) $(call c0_configs,$(1)) \
  $(wildcard flow/$(1)/route_global.tcl flow/$(1)/clock_procs.tcl flow/c0/$(1)/route_global.tcl flow/c0/$(1)/clock_procs.tcl),$(call c0_route_settings,$(1)))
$(call c0_route_stamp,$(1),drt,$$(c0_results_$(1))/5_1_grt.odb $(ROUTE_DRT_FILES) $(call c0_configs,$(1)) \
  $(wildcard flow/$(1)/route_*.tcl flow/c0/$(1)/route_*.tcl flow/$(1)/clock_procs.tcl flow/c0/$(1)/clock_procs.tcl),$(call c0_route_settings,$(1)))
$(call c0_route_stamp,$(1),final,$$(c0_results_$(1))/5_route.odb $(ROUTE_FINAL_FILES) $(call c0_configs,$(1)) \
  $(wildcard flow/$(1)/final_*.tcl flow/c0/$(1)/final_*.tcl),$(call c0_route_settings,$(1)))

# The database after the tree is also written as DEF and as a netlist,
# for the chain check and a quick trace of the chains
$$(c0_results_$(1))/4_cts.odb: $(C0_BUILD)/$(1)/route/cts.sha256
	@echo "C0 clock tree of $(1), chains by clock leaf, setup repair"
	@mkdir -p $$(@D) $(C0_BUILD)/$(1)/stages
	@cp $(C0_BUILD)/$(1)/placed.odb $$(@D)/3_place.odb
	@cp $(C0_BUILD)/$(1)/orfs/results/asap7/$(1)/base/3_place.sdc $$(@D)/3_place.sdc
	$(call c0_route_flow,$(1),do-cts,cts)
	@ODB_FILE=$$@ DEF_FILE=$(C0_BUILD)/$(1)/stages/4_cts.def \
	  $$(LAYOUT_RUN) flow/write_def.tcl > $(C0_BUILD)/$(1)/stages/4_cts.def.log 2>&1 \
	  || { tail -20 $(C0_BUILD)/$(1)/stages/4_cts.def.log; exit 1; }
	@ODB_FILE=$$@ VERILOG_FILE=$(C0_BUILD)/$(1)/stages/4_cts.v \
	  $$(LAYOUT_RUN) flow/write_netlist.tcl > $(C0_BUILD)/$(1)/stages/4_cts.v.log 2>&1 \
	  || { tail -20 $(C0_BUILD)/$(1)/stages/4_cts.v.log; exit 1; }
	@grep -h "Scan leaves:\|SRAM gate" $(C0_BUILD)/$(1)/route/cts.log || true
	@head -12 $(C0_BUILD)/$(1)/route/reports/asap7/$(1)/base/route_cts.txt

$(C0_BUILD)/$(1)/stages/4_cts.def $(C0_BUILD)/$(1)/stages/4_cts.v: $$(c0_results_$(1))/4_cts.odb
	@true

$$(c0_results_$(1))/5_1_grt.odb: $(C0_BUILD)/$(1)/route/grt.sha256
	@echo "C0 global routing of $(1), with setup repair"
	$(call c0_route_flow,$(1),do-5_1_grt,grt)
	@head -12 $(C0_BUILD)/$(1)/route/reports/asap7/$(1)/base/route_grt.txt

$$(c0_results_$(1))/5_route.odb: $(C0_BUILD)/$(1)/route/drt.sha256
	@echo "C0 detailed routing and fillers of $(1)"
	$(call c0_route_flow,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,drt)
	@grep -h "Total number of violations\|Number of violations" $(C0_BUILD)/$(1)/route/logs/asap7/$(1)/base/5_2_route.log | tail -1

$(C0_BUILD)/$(1)/final/final.def: $(C0_BUILD)/$(1)/route/final.sha256
	@echo "C0 final report and GDS of $(1)"
	$(call c0_route_flow,$(1),do-finish do-gds,final)
	@mkdir -p $$(@D)
	@cp $$(c0_results_$(1))/6_final.def $$(@D)/final.def
	@$$(GDS_PYTHON) scripts/gds_stamp.py $$(c0_results_$(1))/6_final.gds $$(@D)/final.gds \
	  > $(C0_BUILD)/$(1)/route/stamp.log 2>&1 || { cat $(C0_BUILD)/$(1)/route/stamp.log; exit 1; }
	@cp $$(c0_results_$(1))/6_final.v $$(@D)/final.v
	@cp $$(c0_results_$(1))/6_final.odb $$(@D)/final.odb
	@cp $$(c0_results_$(1))/6_final.spef $$(@D)/final.spef
	@head -12 $(C0_BUILD)/$(1)/route/reports/asap7/$(1)/base/route_final.txt

$(C0_BUILD)/$(1)/final/final.gds $(C0_BUILD)/$(1)/final/final.v $(C0_BUILD)/$(1)/final/final.odb \
  $(C0_BUILD)/$(1)/final/final.spef: $(C0_BUILD)/$(1)/final/final.def
	@true

c0-route-$(1): $$(c0_results_$(1))/5_route.odb

c0-final-$(1): $(C0_BUILD)/$(1)/final/final.def
endef
$(foreach level,$(C0_LEVELS),$(eval $(call c0_route,$(level))))

# ---- Views ---------------------------------------------------------------
# LEF, written with the slow view, and a Liberty view per corner on the
# extracted wires, each corner in a session of its own

define c0_view
$(C0_BUILD)/$(1)/views/$(1)_$(2).lib: $(C0_BUILD)/$(1)/final/final.def $(C0_BUILD)/$(1)/views.sha256
	@mkdir -p $$(@D)
	@echo "C0 abstract of $(1) at the $(2) corner"
	@env DESIGN_NAME=$(1) PLATFORM_DIR=$$(LAYOUT_KIT) LEVEL_SDC=$$(abspath $$(c0_SDC_$(1))) \
	  ABSTRACT_LEFS="$$(LAYOUT_LEFS) $$(c0_VIEW_LEFS_$(1))" \
	  ABSTRACT_LIBS="$$(call layout_corner_libs,$(3)) $$(call c0_view_libs,$(1),$(2))" \
	  ABSTRACT_ODB=$(C0_BUILD)/$(1)/final/final.odb ABSTRACT_SPEF=$(C0_BUILD)/$(1)/final/final.spef \
	  ABSTRACT_CORNER=$(2) ABSTRACT_LIB=$$@ \
	  $$(if $$(filter slow,$(2)),ABSTRACT_LEF=$(C0_BUILD)/$(1)/views/$(1).lef) \
	  $$(LAYOUT_RUN) flow/abstract.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach level,$(C0_LEVELS),$(foreach pair,$(LAYOUT_CORNERS),$(eval \
  $(call c0_view,$(level),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))))

define c0_views
$(C0_BUILD)/$(1)/views/$(1).lef: $(C0_BUILD)/$(1)/views/$(1)_slow.lib
	@test -s $$@

$(C0_BUILD)/$(1)/views.sha256: FORCE $$(filter $(C0_BUILD)/%,$$(c0_VIEW_LEFS_$(1)) $$(c0_VIEW_LIBS_$(1)))
	@mkdir -p $$(@D)
	@sha256sum flow/abstract.tcl $$(c0_SDC_$(1)) $$(c0_VIEW_LEFS_$(1)) $$(c0_VIEW_LIBS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

c0-views-$(1): $(C0_BUILD)/$(1)/views/$(1).lef \
  $(foreach pair,$(LAYOUT_CORNERS),$(C0_BUILD)/$(1)/views/$(1)_$(firstword $(subst :, ,$(pair))).lib)
endef
$(foreach level,$(C0_LEVELS),$(eval $(call c0_views,$(level))))


# ---- Checks --------------------------------------------------------------
# Floorplan and scan targets on the database after the tree, where C0's
# chains are stitched. The settings are A0's config.mk of the level with
# C0's own over it.

c0_check_def = $(or $(c0_check_def_$(1)),$(C0_BUILD)/$(1)/stages/4_cts.def)
c0_check_lefs = $(LAYOUT_LEFS) $(c0_VIEW_LEFS_$(1))

define c0_check
c0-check-floorplan-$(1): $$(if $$(c0_check_def_$(1)),,$(C0_BUILD)/$(1)/stages/4_cts.def)
	@CHECK_LEVEL=$(1) CHECK_DEF=$$(call c0_check_def,$(1)) CHECK_CONFIG="$$(call c0_configs,$(1))" \
	  CHECK_LEFS="$$(call c0_check_lefs,$(1))" \
	  $$(LAYOUT_VIEWER) scripts/check_floorplan.tcl
endef
$(foreach level,$(C0_LEVELS),$(eval $(call c0_check,$(level))))

# The slice's DEF after the tree with the scan input of one flop of chain
# 1 left open must fail the check, on that chain
C0_CHECK_SELFTEST := $(C0_BUILD)/check_floorplan/selftest
c0-check-floorplan-selftest: $(C0_BUILD)/bank_slice/stages/4_cts.def
	@mkdir -p $(C0_CHECK_SELFTEST)
	@CUT_LEFS="$(call c0_check_lefs,bank_slice)" CUT_DEF=$< CUT_CHAIN='scan_in[1]' CUT_POSITION=1000 \
	  CUT_OUT=$(C0_CHECK_SELFTEST)/cut.def $(LAYOUT_VIEWER) flow/c0/scan_cut.tcl > $(C0_CHECK_SELFTEST)/cut.log 2>&1 \
	  || { tail -20 $(C0_CHECK_SELFTEST)/cut.log; exit 1; }
	@grep -h "^scan input" $(C0_CHECK_SELFTEST)/cut.log > $(C0_CHECK_SELFTEST)/cut.txt
	@cat $(C0_CHECK_SELFTEST)/cut.txt
	@status=0; $(MAKE) --no-print-directory c0-check-floorplan-bank_slice \
	  c0_check_def_bank_slice=$(C0_CHECK_SELFTEST)/cut.def > $(C0_CHECK_SELFTEST)/check.log 2>&1 || status=$$?; \
	  grep "^FAIL" $(C0_CHECK_SELFTEST)/check.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL: chain from scan_in\[1\] breaks" $(C0_CHECK_SELFTEST)/check.log; then \
	    echo "c0 chain check self-test: PASS (chain 1 cut, and the check failed on it)"; \
	  else echo "c0 chain check self-test: FAIL (the check passed or failed elsewhere)"; exit 1; fi

# Hold cells by endpoint class on the flow's own netlist and parasitics
c0_hold_view_libs_readout_top = $(addsuffix _typical.lib,$(c0_partition_views))

define c0_hold_classes
c0-hold-classes-$(1): timing-libs $(C0_BUILD)/$(1)/final/final.def
	@mkdir -p $(C0_BUILD)/timing/$(1)
	@env HOLD_LEVEL=$(1) HOLD_LIBS="$$(call timing_libs,TT) $$(c0_hold_view_libs_$(1))" \
	  HOLD_NETLIST=$(C0_BUILD)/$(1)/final/final.v HOLD_SPEF=$(C0_BUILD)/$(1)/final/final.spef \
	  HOLD_SDC=$$(c0_SDC_$(1)) HOLD_REPORT=$(C0_BUILD)/timing/$(1)/hold_classes.rpt \
	  $$(TIMING_RUN) scripts/hold_classes.tcl > $(C0_BUILD)/timing/$(1)/hold_classes.log 2>&1 \
	  || { tail -20 $(C0_BUILD)/timing/$(1)/hold_classes.log; exit 1; }
	@cat $(C0_BUILD)/timing/$(1)/hold_classes.rpt
endef
$(foreach level,$(C0_LEVELS),$(eval $(call c0_hold_classes,$(level))))

# Picture of C0's finished top for the documents
help_lines += "c0-layout-image   picture of C0's finished top in doc/images/readout_top_c0.png"
.PHONY: c0-layout-image
c0-layout-image: doc/images/readout_top_c0.png
doc/images/readout_top_c0.png: $(C0_BUILD)/readout_top/final/final.def
	@mkdir -p doc/images $(C0_BUILD)/readout_top/stages
	@IMAGE_LEFS="$(LAYOUT_LEFS) $(c0_VIEW_LEFS_readout_top)" IMAGE_DEF=$< \
	IMAGE_RESOLUTION=0.25 IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/image.tcl > $(C0_BUILD)/readout_top/stages/image.log 2>&1 \
	  || { tail -20 $(C0_BUILD)/readout_top/stages/image.log; exit 1; }
