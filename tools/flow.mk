# Synthesis, cell counts, equivalence and early sign-off of every level

levels := bank_slice formatter readout_top
partitions := bank_slice formatter
main_partition := bank_slice
threads ?= 4
comma := ,
space := $(eval) $(eval)

kit := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(sort $(foreach flavor,LVT RVT SLVT,$(wildcard $(kit)/asap7sc7p5t_*_$(flavor)_SS_nldm_*.lib*)))
sram_libs = $(kit)/fakeram_256x128.lib $(kit)/fakeram7_64x256.lib

# The partitions are black boxes in the top's netlist
boxes_readout_top := $(partitions)

# RTL of a level: its own design file if there is one, else the top's.
# RTL_FILES on the command line stands in for the list.
design_file = $(firstword $(wildcard designs/$(1).json) design.json)
rtl_files = $(or $(RTL_FILES),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1))))

tool_versions = gatesyn --version; eqcheck --version; signoff --version

# $(call stamp,FILE,INPUTS,NAMES): FILE holds a hash of the tools' versions,
# the content of INPUTS and the kit files NAMES, and is rewritten only when
# that hash changes. Stages depend on it, so that make redoes a stage when
# the content of an input changes and never on a date alone.
define stamp
	@mkdir -p $(dir $(1))
	@set -o pipefail; { $(tool_versions); sha256sum $(2); echo $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.NOTINTERMEDIATE: build/%/stamp/synth.sha256 build/%/stamp/eqcheck.sha256 build/%/stamp/early.sha256 \
    build/%/synth/synth.v build/%/synth/cells.txt build/%/synth/results.txt build/%/synth/counts.txt \
    build/%/eqcheck/pass build/%/early/pass
.PHONY: FORCE

help_lines += "synth-LEVEL       synthesize one level into build/LEVEL/synth (LEVEL: $(levels); RTL_FILES=files)"
help_lines += "counts            cell counts of every level and the total of the placed instances"
help_lines += "eqcheck-LEVEL     prove a netlist of LEVEL equal to its RTL (NETLIST=file, default the synthesized one)"
help_lines += "early-LEVEL       early sign-off of LEVEL on its placed DEF or synthesized netlist (SIGNOFF_CONFIG=file)"
help_lines += "ci-flow           synthesis, counts, equivalence and early sign-off of every level"

# Synthesis
# A constraint that synthesis could not apply stops the stage.
synth_inputs = tools/synth.tcl tools/flow.mk $(wildcard constraints/$(1).*.sdc) /opt/signoff/sdc.tcl \
    $(call rtl_files,$(1))

build/%/stamp/synth.sha256: FORCE
	$(call stamp,$@,$(call synth_inputs,$*),$(kit_libs) $(sram_libs))

build/%/synth/synth.v: build/%/stamp/synth.sha256
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "synthesis of $*"
	@gatesyn tools/synth.tcl $* $(@D) constraints/$*.func.sdc $(threads) "$(boxes_$*)" \
	    $(call rtl_files,$*) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@! grep -h "SDC-0" $(@D)/synth.log
	@grep -h "FLOW-040" $(@D)/synth.log

synth-%: build/%/synth/synth.v
	@true

# Cell counts
# Kit cells count, SRAMs and partition boxes do not. SLVT is held to 25% of
# a level's cells. The worst slack is synthesis's own, with ideal clocks.
build/%/synth/counts.txt: build/%/synth/cells.txt build/%/synth/results.txt
	@awk -v level=$* ' \
	    FILENAME ~ /results/ && /^worst slack/ { slack = $$3 } \
	    FILENAME ~ /cells/ && NF == 3 && $$3 ~ /_ASAP7_75t_/ { cells += $$1; area += $$2 } \
	    FILENAME ~ /cells/ && NF == 3 && $$3 ~ /_ASAP7_75t_SL$$/ { slvt += $$1 } \
	    FILENAME ~ /cells/ && NF == 3 && $$3 ~ /^(DFF|SDF)/ { registers += $$1 } \
	    FILENAME ~ /cells/ && NF == 3 && $$3 ~ /^fakeram/ { srams += $$1 } \
	    END { if (!cells || slack == "") exit 1; \
	          printf "%-12s cells %6d registers %5d slvt_pct %4.1f srams %d cell_area_um2 %5.0f worst_slack_ps %s\n", \
	              level, cells, registers, 100 * slvt / cells, srams, area, slack }' $^ > $@

build/%/synth/cells.txt build/%/synth/results.txt: build/%/synth/synth.v
	@test -s $@

counts: $(foreach level,$(levels),build/$(level)/synth/counts.txt)
	@cat $^
	@awk '$$1 == "bank_slice" { total += 4 * $$3 } $$1 != "bank_slice" { total += $$3 } \
	    END { printf "sum over the four slices, the formatter and the top: %d cells (planned about 119000)\n", total }' $^

# Equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below. Once scan is in
# (scan flops in the netlist), scan_en is held low and the scan outputs are
# taken off both sides.
eqcheck_netlist = $(or $(NETLIST),build/$(1)/synth/synth.v)
eqcheck_netlist_$(main_partition) ?= build/$(main_partition)/synth/synth.v
eqcheck_inputs = $(call eqcheck_netlist,$(1)) $(call rtl_files,$(1)) tools/flow.mk

build/%/stamp/eqcheck.sha256: FORCE
	$(call stamp,$@,$(call eqcheck_inputs,$*),$(kit_libs) $(sram_libs))

build/%/eqcheck/pass: build/%/stamp/eqcheck.sha256 $$(call eqcheck_netlist,$$*)
	@rm -rf $(@D)
	@mkdir -p $(@D)/in
	@echo "equivalence of $(call eqcheck_netlist,$*) against the RTL of $*"
	@if grep -q "SDF[HL]x" $(call eqcheck_netlist,$*); then echo scan > $(@D)/in/scan; fi
	@gatesyn ref --top $* $(addprefix --lib ,$(kit_libs) $(sram_libs)) \
	    $(addprefix --blackbox ,$(boxes_$*)) $$(test -f $(@D)/in/scan && echo --remove-port scan_out) \
	    -o $(@D)/in/ref.v --findings $(@D)/in/ref.findings $(call rtl_files,$*) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }
	@if [ -f $(@D)/in/scan ]; then \
	    perl -0pe 's/(module\s+$*\s*\([^;]*?)\s*\bscan_out\b\s*,?/$$1/s; s/,(\s*\);)/$$1/; \
	        s/\boutput\s+((?:\[[^\]]*\]\s*)?)scan_out\s*;/wire $$1scan_out;/' \
	        $(call eqcheck_netlist,$*) > $(@D)/in/netlist.v; \
	else cp $(call eqcheck_netlist,$*) $(@D)/in/netlist.v; fi
	@# The hints are synthesis's stages, also for a netlist from the layout,
	@# whose folder holds the layout's own stages.
	@cp -r build/$*/synth/stages $(@D)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$*'"; \
	   echo "verilog_design2_top: '$*'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(kit_libs) $(sram_libs),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.findings; \
	       then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(if $(filter readout_top,$*),core_clk$(comma) cfg_clk,core_clk)]"; \
	   $(if $(filter readout_top,$*),echo "control_rule: off";) \
	   if [ -f $(@D)/in/scan ]; then echo "constants: {scan_en: 0}"; fi; \
	   if [ -d $(@D)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	   echo "threads: $(threads)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(@D)/job.yaml
	@cd $$(realpath $(@D)) || exit 1; \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "eqcheck of $* exited $$status"; exit 1; fi
	@touch $@

eqcheck-%: build/%/eqcheck/pass
	@true

# Early sign-off
# CI gives the placed DEF where the layout side names one, else the
# synthesized netlist.
early_input_bank_slice ?= build/bank_slice/synth/synth.v
early_input_formatter ?= build/formatter/synth/synth.v
early_input_readout_top ?= build/readout_top/synth/synth.v
early_config = $(or $(SIGNOFF_CONFIG),signoff/$(1).toml)
early_inputs = $(early_input_$(1)) tools/flow.mk $(call early_config,$(1)) $(wildcard signoff/$(1).*.toml) \
    $(call design_file,$(1)) $(wildcard constraints/$(1).*.sdc) $(call rtl_files,$(1)) \
    $(if $(filter readout_top,$(1)),$(wildcard $(foreach level,$(partitions),build/$(level)/views/*)))

build/%/stamp/early.sha256: FORCE
	$(call stamp,$@,$(call early_inputs,$*))

build/%/early/pass: build/%/stamp/early.sha256 $$(early_input_$$*)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "early sign-off of $* on $(early_input_$*)"
	@signoff run $(call early_config,$*) --early $(early_input_$*) > $(@D)/signoff.log 2>&1; \
	    status=$$?; verdict=$$(tail -1 $(@D)/signoff.log); echo "$$verdict" | cut -c1-100; \
	    case "$$status $$verdict" in "0 SIGNOFF PARTIAL "*) ;; \
	        *) grep -E "^(FAIL|ERROR) |^ +(fail|error) " $(@D)/signoff.log | cut -c1-200 | head -30; exit 1;; esac
	@touch $@

early-%: build/%/early/pass
	@true

# Continuous integration
ci-eqcheck ci-equivalence:
	@$(MAKE) --no-print-directory eqcheck-$(main_partition) NETLIST=$(eqcheck_netlist_$(main_partition))

ci-early-%: early-%
	@true

ci-flow: $(foreach level,$(levels),synth-$(level) eqcheck-$(level) early-$(level)) counts $$(ci_layout)

.PHONY: counts ci-eqcheck ci-equivalence ci-flow
