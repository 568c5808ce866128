# B1 stepping: the metal-only ECO on the A0 layouts of the bank slice and
# the top, into build/b1/LEVEL. Needs the B1 sources of eco/b1.mk (make b1)
# and the routed A0 levels in build/LEVEL/final.

B1_DIR ?= build/b1
B1_LEVELS := bank_slice readout_top
# The formatter's logic is A0's in B1. Its ECO only puts scan_en's pins
# behind spare buffers (eco_enable_hold), so it has no patch.
B1_ECO_LEVELS := $(B1_LEVELS) formatter
B1_SPARE_GATES := NAND2x2 NOR2x2 AOI22x1 OAI22x1 AOI21x1 OAI21x1 XOR2x1 INVx4 BUFx4
B1_KIT_SS_LIBS = $(filter-out %_250407.lib.gz,$(call layout_corner_libs,SS))

help_lines += "b1-LEVEL          B1's ECO on the routed A0 LEVEL (bank_slice, readout_top) to GDS in build/b1/LEVEL/final"
help_lines += "b1-synth-LEVEL    synthesis of B1's patched RTL of LEVEL into build/b1/LEVEL/synth"
help_lines += "b1-eqcheck-LEVEL  the B1 ECO netlist of LEVEL proved equal to B1's patched RTL"
help_lines += "b1-scan-LEVEL     scan shift through every chain of the B1 netlist of LEVEL into build/b1/scan/LEVEL"
help_lines += "b1-timing-LEVEL   setup and hold of the B1 LEVEL at SS and FF, both modes, on extracted wires"
help_lines += "b1-layout-report-LEVEL  the layout report on the B1 DEF of LEVEL"
help_lines += "b1-views          LEF and Liberty views of the B1 bank slice for the B1 top"
help_lines += "b1-views-readout_top  LEF and Liberty views of the B1 top for hand-off"
help_lines += "b1-formatter      B1's ECO on the routed A0 formatter to GDS in build/b1/formatter/final"
help_lines += "b1-views-formatter  LEF and Liberty views of the B1 formatter for the B1 and C0 tops"
help_lines += "b1-eqcheck-formatter  the B1 formatter's netlist proved equal to the formatter's RTL"

.PHONY: $(addprefix b1-,$(B1_LEVELS)) $(addprefix b1-synth-,$(B1_LEVELS)) $(addprefix b1-eqcheck-,$(B1_LEVELS)) \
  $(addprefix b1-scan-,$(B1_LEVELS)) $(addprefix b1-timing-,$(B1_LEVELS)) \
  $(addprefix b1-layout-report-,$(B1_LEVELS)) b1-views b1-views-readout_top b1-formatter b1-views-formatter \
  b1-eqcheck-formatter

.NOTINTERMEDIATE: $(B1_DIR)/%/eco/nets.tcl $(B1_DIR)/%/eco/logic.v $(B1_DIR)/%/synth/synth.v \
  $(B1_DIR)/%/eqcheck/status $(B1_DIR)/%/stamp/synth.sha256 $(B1_DIR)/%/stamp/nets.sha256 \
  $(B1_DIR)/%/stamp/logic.sha256 $(B1_DIR)/%/stamp/eqcheck.sha256

b1_design_file = $(if $(filter bank_slice,$(1)),$(B1_DIR)/designs/bank_slice.json,$(B1_DIR)/design.json)
b1_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call b1_design_file,$(1)))

# Every B1 stage keeps the hashes of its inputs' content, of the settings
# and of the tools' versions in build/b1/LEVEL/stamp (b1_stamp, eco/b1.mk)
# and runs again only when they change. A0's files are read by content
# only, and never made from here.
b1_tool_versions = $(shell gatesyn --version; eqcheck --version; signoff --version)

# A0's finished level, by the content of what build/LEVEL/final holds.
# A0's own rules never run from here, since those folders belong to A0's
# runs: a B1 stage runs again when this content changes.
b1_a0_files = build/$(1)/final/final.def build/$(1)/final/final.odb build/$(1)/final/final.v

# Several B1 steps read this stamp side by side in make signoff, so each
# writes its own copy and only a changed content replaces the file.
$(B1_DIR)/%/a0.sha256: FORCE
	+$(call b1_stamp,$@,$(call b1_a0_files,$*))

# Synthesis of the patched RTL, as A0's, for equivalence and sign-off
$(B1_DIR)/%/stamp/synth.sha256: FORCE $$(call b1_design_file,$$*)
	+$(call b1_stamp,$@,$(call b1_design_file,$*) $(call b1_rtl_files,$*) tools/synth.tcl \
	  $(wildcard constraints/$*.*.sdc) /opt/signoff/sdc.tcl,$(b1_tool_versions) $(kit_libs) $(sram_libs) $(boxes_$*),$(B1_DIR)/$*/synth/synth.v)

$(B1_DIR)/%/synth/synth.v: $(B1_DIR)/%/stamp/synth.sha256
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "synthesis of B1's $*"
	@gatesyn tools/synth.tcl $* $(@D) constraints/$*.func.sdc $(threads) "$(boxes_$*)" \
	    $(call b1_rtl_files,$*) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@! grep -h "SDC-0" $(@D)/synth.log
	@grep -h "FLOW-040" $(@D)/synth.log

$(addprefix b1-synth-,$(B1_LEVELS)): b1-synth-%: $(B1_DIR)/%/synth/synth.v

# The patch: the changed logic synthesized onto the spare gates' masters.
# It also reads logic that the netlist holds under no name (the
# scheduler's pick, the register strobes), whose nets are found first by
# simulation. Each net's sense becomes a parameter of the patch.
b1_queries_bank_slice := eco/b1_slice_nets.txt
b1_queries_readout_top := eco/b1_top_nets.txt
b1_patch_sv_bank_slice := eco/b1_slice_logic.sv
b1_patch_sv_readout_top := eco/b1_top_logic.sv
b1_patch_top_bank_slice := b1_slice_logic
b1_patch_top_readout_top := b1_top_logic

$(B1_DIR)/%/stamp/nets.sha256: FORCE $(B1_DIR)/%/a0.sha256
	+$(call b1_stamp,$@,$(B1_DIR)/$*/a0.sha256 $(b1_queries_$*) eco/find_nets.py,$(B1_KIT_SS_LIBS),$(B1_DIR)/$*/eco/nets.tcl)

$(B1_DIR)/%/eco/nets.tcl: $(B1_DIR)/%/stamp/nets.sha256
	@mkdir -p $(@D)
	@python3 eco/find_nets.py --netlist build/$*/final/final.v --liberty $(B1_KIT_SS_LIBS) \
	    --queries $(b1_queries_$*) --out $@

$(B1_DIR)/%/stamp/logic.sha256: FORCE $(B1_DIR)/%/eco/nets.tcl
	+$(call b1_stamp,$@,$(b1_patch_sv_$*) $(basename $(b1_patch_sv_$*)).sdc tools/b1_patch.tcl $(B1_DIR)/$*/eco/nets.tcl,\
	  $(b1_patch_top_$*) $(B1_SPARE_GATES) $(b1_tool_versions),$(B1_DIR)/$*/eco/logic.v)

$(B1_DIR)/%/eco/logic.v: $(B1_DIR)/%/stamp/logic.sha256
	@mkdir -p $(@D)
	@gatesyn tools/b1_patch.tcl $(b1_patch_top_$*) $@ $(b1_patch_sv_$*) $(basename $(b1_patch_sv_$*)).sdc "$(B1_SPARE_GATES)" \
	    "$$(awk '/^set found\(.*,low\)/ { split($$2, key, /[(,]/); printf "%s_LOW=%s ", toupper(key[2]), $$3 }' $(B1_DIR)/$*/eco/nets.tcl)" \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# The top's STATUS patch is synthesized apart, so that the drop status
# patch keeps the spares that it took in release 1.0
.NOTINTERMEDIATE: $(B1_DIR)/readout_top/stamp/status.sha256 $(B1_DIR)/readout_top/eco/status.v

$(B1_DIR)/readout_top/stamp/status.sha256: FORCE
	+$(call b1_stamp,$@,eco/b1_top_status.sv eco/b1_top_status.sdc tools/b1_patch.tcl,\
	  b1_top_status $(B1_SPARE_GATES) $(b1_tool_versions),$(B1_DIR)/readout_top/eco/status.v)

$(B1_DIR)/readout_top/eco/status.v: $(B1_DIR)/readout_top/stamp/status.sha256
	@mkdir -p $(@D)
	@gatesyn tools/b1_patch.tcl b1_top_status $@ eco/b1_top_status.sv eco/b1_top_status.sdc "$(B1_SPARE_GATES)" "" \
	    > $(@D)/status_synth.log 2>&1 || { tail -20 $(@D)/status_synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/status_synth.log

# The ECO on A0's routed database, then A0's own finishing steps (fill,
# final report and the GDS merge) in a route folder of its own. The top
# takes the B1 slice's views and GDS in place of A0's.
b1_flow_readout_top = PARTITION_VIEWS="$(CURDIR)/$(B1_DIR)/bank_slice/views/bank_slice $(CURDIR)/$(B1_DIR)/formatter/views/formatter" \
  ADDITIONAL_GDS="$(CURDIR)/$(B1_DIR)/bank_slice/final/final.gds $(CURDIR)/$(B1_DIR)/formatter/final/final.gds"
b1_inputs_readout_top = $(foreach level,bank_slice formatter,$(B1_DIR)/$(level)/final/final.gds \
  $(B1_DIR)/$(level)/views/$(level).lef \
  $(foreach pair,$(LAYOUT_CORNERS),$(B1_DIR)/$(level)/views/$(level)_$(firstword $(subst :, ,$(pair))).lib))
b1_script_bank_slice := eco/b1_slice.tcl
b1_script_readout_top := eco/b1_top.tcl
b1_script_formatter := eco/b1_formatter.tcl
b1_patch_files = $(if $(filter formatter,$(1)),,$(B1_DIR)/$(1)/eco/logic.v $(B1_DIR)/$(1)/eco/nets.tcl) \
  $(if $(filter readout_top,$(1)),$(B1_DIR)/$(1)/eco/status.v)
b1_results = $(B1_DIR)/$(1)/route/results/asap7/$(1)/base

# What the ECO and its finishing steps read besides the stages before it
b1_eco_files = eco/eco_map.tcl flow/eco_procs.tcl flow/route.mk flow/common.mk flow/$(1)/config.mk flow/finish.tcl \
  flow/constraints.sdc $($(1)_SDC) $(wildcard constraints/$(1).budgets.sdc) scripts/gds_stamp.py $(LAYOUT_TOOL)

define b1_flow
	@$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/route.mk LAYOUT_LEVEL=$(1) \
	  WORK_HOME=$(CURDIR)/$(B1_DIR)/$(1)/route \
	  OPENROAD_EXE=$(LAYOUT_TOOL) \
	  SYNTH_NETLIST_FILES=$(abspath $($(1)_NETLIST)) \
	  LEVEL_SDC=$(abspath $($(1)_SDC)) \
	  B1_PATCH=$(CURDIR)/$(B1_DIR)/$(1)/eco/logic.v B1_NETS=$(CURDIR)/$(B1_DIR)/$(1)/eco/nets.tcl \
	  B1_STATUS_PATCH=$(CURDIR)/$(B1_DIR)/$(1)/eco/status.v \
	  $(b1_flow_$(1)) $(2) > $(B1_DIR)/$(1)/route/$(3).log 2>&1 || { tail -40 $(B1_DIR)/$(1)/route/$(3).log; exit 1; }
endef

define b1_level
$(B1_DIR)/$(1)/stamp/eco.sha256: FORCE $(B1_DIR)/$(1)/a0.sha256 $$(call b1_patch_files,$(1)) $$(b1_inputs_$(1))
	+$$(call b1_stamp,$$@,$(B1_DIR)/$(1)/a0.sha256 $$(call b1_patch_files,$(1)) \
	  $$(b1_script_$(1)) $$(call b1_eco_files,$(1)) $$(b1_inputs_$(1)),$(1),$(B1_DIR)/$(1)/final/final.def)

$(B1_DIR)/$(1)/final/final.def: $(B1_DIR)/$(1)/stamp/eco.sha256
	@echo "B1 ECO of $(1) on A0's routed database"
	@rm -rf $(B1_DIR)/$(1)/route $(B1_DIR)/$(1)/final
	@mkdir -p $$(call b1_results,$(1)) $(B1_DIR)/$(1)/final $(B1_DIR)/$(1)/eco
	@cp build/$(1)/final/final.def $(B1_DIR)/$(1)/start.def
	@cp build/$(1)/final/final.odb $$(call b1_results,$(1))/b1_a0.odb
	@cp flow/constraints.sdc $$(call b1_results,$(1))/b1_a0.sdc
	@# A0 may be rebuilt meanwhile: the copies must be what the stamp read
	@sha256sum $(B1_DIR)/$(1)/start.def $$(call b1_results,$(1))/b1_a0.odb | awk '{ print $$$$1 }' > $(B1_DIR)/$(1)/a0.copied
	@head -2 $(B1_DIR)/$(1)/a0.sha256 | awk '{ print $$$$1 }' | cmp -s - $(B1_DIR)/$(1)/a0.copied \
	    || { echo "A0's $(1) changed while it was copied; run again"; exit 1; }
	$$(call b1_flow,$(1),RUN_SCRIPT=$(CURDIR)/$$(b1_script_$(1)) RUN_LOG_NAME_STEM=5_b1_eco run,eco)
	@grep -q "FLW-0969" $(B1_DIR)/$(1)/route/eco.log || { grep -h "Error\|ERROR" $(B1_DIR)/$(1)/route/eco.log | head; exit 1; }
	@grep -h "FLW-0940\|FLW-096[01]\|FLW-0963" $(B1_DIR)/$(1)/route/eco.log
	@grep -h "Number of violations" $(B1_DIR)/$(1)/route/eco.log | tail -1
	@echo "Fill, final report and GDS of B1's $(1)"
	$$(call b1_flow,$(1),do-finish do-gds,final)
	@for kind in def v odb spef; do cp $$(call b1_results,$(1))/6_final.$$$$kind $(B1_DIR)/$(1)/final/final.$$$$kind; done
	@$$(GDS_PYTHON) scripts/gds_stamp.py $$(call b1_results,$(1))/6_final.gds $(B1_DIR)/$(1)/final/final.gds \
	  > $(B1_DIR)/$(1)/route/stamp.log 2>&1 || { cat $(B1_DIR)/$(1)/route/stamp.log; exit 1; }
	@cp $$(call b1_results,$(1))/b1_registers.txt $(B1_DIR)/$(1)/eco/registers.txt
	@head -12 $(B1_DIR)/$(1)/route/reports/asap7/$(1)/base/route_final.txt

$(B1_DIR)/$(1)/final/final.v $(B1_DIR)/$(1)/final/final.gds $(B1_DIR)/$(1)/final/final.odb \
  $(B1_DIR)/$(1)/final/final.spef $(B1_DIR)/$(1)/start.def $(B1_DIR)/$(1)/eco/registers.txt: $(B1_DIR)/$(1)/final/final.def
	@true

b1-$(1): $(B1_DIR)/$(1)/final/final.def
endef
$(foreach level,$(B1_ECO_LEVELS),$(eval $(call b1_level,$(level))))

# Views of the B1 levels, as layout.mk writes A0's: a LEF with the slow
# view, and a Liberty view per corner, each in a session of its own. The
# top's views take the B1 slice's and the formatter's own.
b1_view_lefs_readout_top = $(B1_DIR)/bank_slice/views/bank_slice.lef $(B1_DIR)/formatter/views/formatter.lef
b1_view_libs_readout_top = $(B1_DIR)/bank_slice/views/bank_slice_$(1).lib $(B1_DIR)/formatter/views/formatter_$(1).lib

define b1_view
$(B1_DIR)/$(1)/stamp/views_$(2).sha256: FORCE $(B1_DIR)/$(1)/final/final.def \
    $$(filter $(B1_DIR)/%,$$(b1_view_lefs_$(1)) $$(call b1_view_libs_$(1),$(2)))
	+$$(call b1_stamp,$$@,$(B1_DIR)/$(1)/final/final.odb $(B1_DIR)/$(1)/final/final.spef flow/abstract.tcl \
	  $$($(1)_SDC) $$(wildcard constraints/$(1).budgets.sdc) $$(b1_view_lefs_$(1)) $$(call b1_view_libs_$(1),$(2)) $$(LAYOUT_TOOL),\
	  $(2) $$(LAYOUT_LEFS) $$(call layout_corner_libs,$(3)),$(B1_DIR)/$(1)/views/$(1)_$(2).lib)

$(B1_DIR)/$(1)/views/$(1)_$(2).lib: $(B1_DIR)/$(1)/stamp/views_$(2).sha256
	@mkdir -p $$(@D)
	@echo "Abstract of B1's $(1) at the $(2) corner"
	@env DESIGN_NAME=$(1) PLATFORM_DIR=$$(LAYOUT_KIT) LEVEL_SDC=$$(abspath $$($(1)_SDC)) \
	  ABSTRACT_LEFS="$$(LAYOUT_LEFS) $$(b1_view_lefs_$(1))" \
	  ABSTRACT_LIBS="$$(call layout_corner_libs,$(3)) $$(call b1_view_libs_$(1),$(2))" \
	  ABSTRACT_ODB=$(B1_DIR)/$(1)/final/final.odb ABSTRACT_SPEF=$(B1_DIR)/$(1)/final/final.spef \
	  ABSTRACT_CORNER=$(2) ABSTRACT_LIB=$$@ \
	  $$(if $$(filter slow,$(2)),ABSTRACT_LEF=$(B1_DIR)/$(1)/views/$(1).lef) \
	  $$(LAYOUT_RUN) flow/abstract.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach level,$(B1_ECO_LEVELS),$(foreach pair,$(LAYOUT_CORNERS),$(eval \
  $(call b1_view,$(level),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))))
$(foreach level,$(B1_ECO_LEVELS),$(eval $(B1_DIR)/$(level)/views/$(level).lef: $(B1_DIR)/$(level)/views/$(level)_slow.lib))

b1_views = $(B1_DIR)/$(1)/views/$(1).lef \
  $(foreach pair,$(LAYOUT_CORNERS),$(B1_DIR)/$(1)/views/$(1)_$(firstword $(subst :, ,$(pair))).lib)
b1-views: $(call b1_views,bank_slice)
b1-views-readout_top: $(call b1_views,readout_top)
b1-views-formatter: $(call b1_views,formatter)

# Equivalence of the ECO netlist with B1's patched RTL, as flow.mk proves
# A0's, with scan_en held low and the scan outputs taken off both sides.
# The hints are the stages of B1's own synthesis. The proof pairs
# registers by name, so its copy of the netlist gives the spare flops the
# names that this synthesis gives their registers; without them no
# relation between the registers was found.
# $(call b1_eqcheck,LEVEL,FOLDER,RTL FILES,STAGES[,NETLIST]): the proof,
# whose status lands in FOLDER/status. A NETLIST of a full flow, such as
# C0's, is proved as it is, with no registers renamed.
define b1_eqcheck
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@gatesyn ref --top $(1) $(addprefix --lib ,$(kit_libs) $(sram_libs)) \
	    $(addprefix --blackbox ,$(boxes_$(1))) --remove-port scan_out \
	    -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(3) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(if $(5),,@python3 eco/register_names.py --netlist $(B1_DIR)/$(1)/final/final.v --pairs $(B1_DIR)/$(1)/eco/registers.txt \
	    --registers $(B1_DIR)/$(1)/synth/registers.tsv --out $(2)/named.v)
	@perl -0pe 's/(module\s+$(1)\s*\([^;]*?)\s*\bscan_out\b\s*,?/$$1/s; s/,(\s*\);)/$$1/; \
	    s/\boutput\s+((?:\[[^\]]*\]\s*)?)scan_out\s*;/wire $$1scan_out;/' $(or $(5),$(2)/named.v) > $(2)/in/netlist.v
	@cp -r $(4) $(2)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(kit_libs) $(sram_libs),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings; \
	       then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(if $(filter readout_top,$(1)),core_clk$(comma) cfg_clk,core_clk)]"; \
	   $(if $(filter readout_top,$(1)),echo "control_rule: off";) \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(threads)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(2)/job.yaml
	@cd $$(realpath $(2)) || exit 1; eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status
	@grep -h "Verdict" $(2)/eqcheck.out | cut -c1-400
endef

# The proof's result is its exit status, which a failure deletes
# (.DELETE_ON_ERROR), so that the proof runs again. A status from before
# the stamps is taken only where it is 0.
$(B1_DIR)/%/stamp/eqcheck.sha256: FORCE $(B1_DIR)/%/final/final.v $(B1_DIR)/%/eco/registers.txt $(B1_DIR)/%/synth/synth.v
	+$(call b1_stamp,$@,$(B1_DIR)/$*/final/final.v $(B1_DIR)/$*/eco/registers.txt $(B1_DIR)/$*/synth/synth.v \
	  $(B1_DIR)/$*/synth/registers.tsv eco/register_names.py $(call b1_rtl_files,$*),\
	  $(b1_tool_versions) $(kit_libs) $(sram_libs) $(boxes_$*),$(B1_DIR)/$*/eqcheck/status,\
	  test "$$(cat $(B1_DIR)/$*/eqcheck/status 2>/dev/null)" = 0 || rm -f $(B1_DIR)/$*/eqcheck/status)

$(B1_DIR)/%/eqcheck/status: $(B1_DIR)/%/stamp/eqcheck.sha256
	@echo "equivalence of $(B1_DIR)/$*/final/final.v against B1's RTL of $*"
	$(call b1_eqcheck,$*,$(B1_DIR)/$*/eqcheck,$(call b1_rtl_files,$*),$(B1_DIR)/$*/synth/stages)
	@if [ "$$(cat $(B1_DIR)/$*/eqcheck/status)" != 0 ]; then \
	    echo "eqcheck of B1's $* exited $$(cat $(B1_DIR)/$*/eqcheck/status)"; exit 1; fi

$(addprefix b1-eqcheck-,$(B1_LEVELS)): b1-eqcheck-%: $(B1_DIR)/%/eqcheck/status

# The formatter's netlist against the formatter's RTL, with A0's stages as
# hints, proved as it is: the ECO adds no register
b1-eqcheck-formatter: $(B1_DIR)/formatter/final/final.v
	$(call b1_eqcheck,formatter,$(B1_DIR)/formatter/eqcheck,$(call rtl_files,formatter),build/formatter/synth/stages,$<)
	@if [ "$$(cat $(B1_DIR)/formatter/eqcheck/status)" != 0 ]; then \
	    echo "eqcheck of B1's formatter exited $$(cat $(B1_DIR)/formatter/eqcheck/status)"; exit 1; fi

# Scan shift through the B1 netlists. The top's chains run through the B1
# slices' netlists.
b1_scan_blocks_readout_top := $(B1_DIR)/bank_slice/final/final.v $(B1_DIR)/formatter/final/final.v

$(addprefix b1-scan-,$(B1_LEVELS)): b1-scan-%: $(B1_DIR)/%/final/final.v
	$(call scan_run,$*,$(B1_DIR)/scan/$*,$< $(b1_scan_blocks_$*))
	@python3 scripts/scan_shift.py report --out $(B1_DIR)/scan/$*

# Setup at SS and hold at SS and FF in both modes, on the ECO's extracted
# wires. The top links the B1 slices and the formatter flat.
b1_timing_netlists_bank_slice = $(B1_DIR)/bank_slice/final/final.v
b1_timing_spefs_bank_slice = $(B1_DIR)/bank_slice/final/final.spef
b1_timing_netlists_readout_top = $(B1_DIR)/readout_top/final/final.v $(B1_DIR)/bank_slice/final/final.v \
  $(B1_DIR)/formatter/final/final.v
b1_timing_spefs_readout_top = $(B1_DIR)/readout_top/final/final.spef \
  $(foreach bank,0 1 2 3,u_bank$(bank)=$(B1_DIR)/bank_slice/final/final.spef) u_formatter=$(B1_DIR)/formatter/final/final.spef

define b1_timing_session
	@echo "timing of B1's $(1) at $(2), $(3) mode"
	@env TIMING_TOP=$(1) TIMING_CORNER=$(2) TIMING_MODE=$(3) TIMING_SDC=constraints/$(1).$(3).sdc \
	  TIMING_LIBS="$(call timing_libs,$(2))" TIMING_LEFS="$(TIMING_LEFS)" \
	  TIMING_NETLISTS="$(b1_timing_netlists_$(1))" TIMING_SPEFS="$(b1_timing_spefs_$(1))" \
	  TIMING_REPORT=$(B1_DIR)/timing/$(1)/$(2)_$(3).rpt FLAT_CHECKS="$(4)" FLAT_PATHS=3 \
	  $(TIMING_RUN) scripts/flat_timing.tcl > $(B1_DIR)/timing/$(1)/$(2)_$(3).log 2>&1 \
	  || echo "$(2)_$(3)" >> $(B1_DIR)/timing/$(1)/failed
	@grep -h "worst\|PASS\|FAIL" $(B1_DIR)/timing/$(1)/$(2)_$(3).rpt 2>/dev/null || tail -5 $(B1_DIR)/timing/$(1)/$(2)_$(3).log
endef

# The kit's sequential views without the clock gates' condition, which
# timing.mk writes into build/timing/lib, are read from there
$(addprefix b1-timing-,$(B1_LEVELS)): b1-timing-%: $(B1_DIR)/%/final/final.def
	@for lib in $(foreach corner,$(TIMING_CORNERS),$(call timing_seq_libs,$(corner))); do \
	    test -f $$lib || { echo "$$lib is missing: make timing-libs writes it"; exit 1; }; done
	@rm -rf $(B1_DIR)/timing/$*
	@mkdir -p $(B1_DIR)/timing/$*
	$(call b1_timing_session,$*,SS,func,setup hold)
	$(call b1_timing_session,$*,SS,shift,setup hold)
	$(call b1_timing_session,$*,FF,func,hold)
	$(call b1_timing_session,$*,FF,shift,hold)
	@if [ -s $(B1_DIR)/timing/$*/failed ]; then echo "timing of B1's $* failed:" `cat $(B1_DIR)/timing/$*/failed`; exit 1; fi

# The clock report on B1's netlists and parasitics, as sign-off's runs of
# the B1 levels export them, into build/b1/clocks/LEVEL. The B1 top links
# the B1 slices and the B1 formatter.
help_lines += "b1-clock-report-LEVEL  insertion delay, skew and clock slew of the B1 LEVEL into build/b1/clocks/LEVEL"
.PHONY: $(addprefix b1-clock-report-,$(B1_LEVELS))
$(addprefix b1-clock-report-,$(B1_LEVELS)): b1-clock-report-%:
	@$(MAKE) --no-print-directory clock-report-$* TIMING_OUT=$(B1_DIR)/clocks \
	  TIMING_SIGNOFF_bank_slice=build/signoff/bank_slice_b1 TIMING_SIGNOFF_readout_top=build/signoff/readout_top_b1 \
	  TIMING_SIGNOFF_formatter=build/signoff/formatter_b1

# The layout report on the B1 DEFs, with A0's starting DEF, since the ECO
# starts where A0 ended
$(addprefix b1-layout-report-,$(B1_LEVELS)): b1-layout-report-%: $(B1_DIR)/%/final/final.def
	python3 scripts/layout_report.py check $* --def $< \
	  --start-def $(layout_report_start_def_$*) \
	  --lef $(layout_report_lefs) $(layout_report_views_$*) \
	  --floorplan flow/readout_top/floorplan.tcl --out $(B1_DIR)/layout_report/$*.txt

# Self-tests, each on an input that must fail: the net finder on queries
# that no net answers (one run a query, each must stop with its own
# message), and the ECO netlist of the bank slice against A0's RTL, which
# lacks the pass limit
help_lines += "b1-selftest       the net finder and the B1 equivalence proof on inputs that must fail"
.PHONY: b1-selftest

b1-selftest: $(B1_DIR)/bank_slice/final/final.v $(B1_DIR)/bank_slice/eco/registers.txt $(B1_DIR)/bank_slice/synth/synth.v
	@rm -rf $(B1_DIR)/selftest
	@mkdir -p $(B1_DIR)/selftest
	@grep -E '^(enable|equal) ' tests/cases/b1_nets_bad.txt | while read -r query; do \
	    name=$$(echo "$$query" | awk '{ print $$2 }'); echo "$$query" > $(B1_DIR)/selftest/$$name.txt; \
	    if python3 eco/find_nets.py --netlist build/bank_slice/final/final.v --liberty $(B1_KIT_SS_LIBS) \
	        --queries $(B1_DIR)/selftest/$$name.txt --out $(B1_DIR)/selftest/$$name.tcl > $(B1_DIR)/selftest/$$name.log 2>&1; \
	    then echo "FAIL: the net finder answered $$name"; exit 1; fi; \
	    echo "ok:   $$name: $$(tail -1 $(B1_DIR)/selftest/$$name.log)"; done
	$(call b1_eqcheck,bank_slice,$(B1_DIR)/selftest/eqcheck,$(call rtl_files,bank_slice),build/bank_slice/synth/stages)
	@status=$$(cat $(B1_DIR)/selftest/eqcheck/status); \
	    if [ "$$status" = 0 ]; then echo "FAIL: the B1 netlist was proved equal to A0's RTL"; exit 1; fi; \
	    echo "ok:   the B1 netlist against A0's RTL: eqcheck exited $$status"
