# The project's own checks on the C0 revision of the bank slice and the
# top, with B1's formatter, by the rules of A0's and B1's checks

C0_DIR ?= build/c0
C0_CHECK_LEVELS := bank_slice readout_top
C0_OUT ?= $(C0_DIR)

# C0's netlists, layouts and sign-off runs. A trial can point them at
# other files, for example A0's:
#   make c0-clock-report-bank_slice C0_CHECK_SIGNOFF_bank_slice=build/signoff/bank_slice C0_OUT=build/c0/checks-scratch/a0
$(foreach level,$(C0_CHECK_LEVELS),$(eval C0_CHECK_NETLIST_$(level) ?= $(C0_DIR)/$(level)/final/final.v))
$(foreach level,$(C0_CHECK_LEVELS),$(eval C0_CHECK_DEF_$(level) ?= $(C0_DIR)/$(level)/final/final.def))
$(foreach level,$(C0_CHECK_LEVELS),$(eval C0_CHECK_START_DEF_$(level) ?= $(C0_DIR)/$(level)/stages/3_2_place_iop.def))
$(foreach level,$(C0_CHECK_LEVELS),$(eval C0_CHECK_STAGES_$(level) ?= $(C0_DIR)/$(level)/synth/stages))
$(foreach level,$(C0_CHECK_LEVELS),$(eval C0_CHECK_SIGNOFF_$(level) ?= build/signoff/$(level)_c0))
C0_CHECK_VIEW_LEF_bank_slice ?= $(C0_DIR)/bank_slice/views/bank_slice.lef

# C0's RTL: the slice from its own design file, the top from C0's
c0_check_design_file = $(if $(filter bank_slice,$(1)),$(C0_DIR)/designs/bank_slice.json,$(C0_DIR)/design.json)
c0_check_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call c0_check_design_file,$(1)))

# Only the 256x128 SRAMs have a clock gate of their own
C0_GATED_SRAMS := fakeram_256x128

help_lines += "c0-eqcheck-LEVEL  C0's final netlist of LEVEL (bank_slice, readout_top) proved equal to C0's RTL"
help_lines += "c0-scan-LEVEL     scan shift through every chain of C0's LEVEL, the top through C0's slices and B1's formatter"
help_lines += "c0-xcheck-rtl-LEVEL  the reset check on C0's RTL of LEVEL"
help_lines += "c0-xcheck-gate-LEVEL the reset check on C0's final netlist of LEVEL"
help_lines += "c0-layout-report-LEVEL  the layout report on C0's LEVEL, from its own starting DEF"
help_lines += "c0-clock-report-LEVEL  insertion, skew and clock slew of C0's LEVEL at SS, TT and FF, SRAM gates included"
help_lines += "c0-timing-LEVEL   setup and hold of C0's LEVEL at SS and FF, both modes, the top flat with its partitions"
help_lines += "c0-clock-selftest the SRAM clock readings of the clock report on A0's slice, which must fail as C0's"

.PHONY: $(foreach check,eqcheck scan xcheck-rtl xcheck-gate layout-report clock-report timing,\
  $(addprefix c0-$(check)-,$(C0_CHECK_LEVELS))) c0-clock-selftest

# Equivalence, as A0's proof of a netlist from its own flow: scan_en held
# low, the scan outputs taken off both sides, synthesis's stages as hints.
# The proof runs again when the content of its inputs changes (b1_stamp,
# eco/b1.mk). A netlist from elsewhere is read, never made from here.
.NOTINTERMEDIATE: $(C0_OUT)/eqcheck/stamp/%.sha256 $(C0_OUT)/eqcheck/%/status

$(C0_OUT)/eqcheck/stamp/%.sha256: FORCE
	+$(call b1_stamp,$@,$(C0_CHECK_NETLIST_$*) $(call c0_check_design_file,$*) $(call c0_check_rtl_files,$*) \
	  $(sort $(shell find $(C0_CHECK_STAGES_$*) -type f 2>/dev/null)),$(b1_tool_versions) $(kit_libs) $(sram_libs) $(boxes_$*),$(C0_OUT)/eqcheck/$*/status)

$(C0_OUT)/eqcheck/%/status: $(C0_OUT)/eqcheck/stamp/%.sha256
	@echo "equivalence of $(C0_CHECK_NETLIST_$*) against C0's RTL of $*"
	$(call b1_eqcheck,$*,$(C0_OUT)/eqcheck/$*,$(call c0_check_rtl_files,$*),$(C0_CHECK_STAGES_$*),$(C0_CHECK_NETLIST_$*))
	@if [ "$$(cat $@)" != 0 ]; then echo "eqcheck of C0's $* exited $$(cat $@)"; exit 1; fi

$(addprefix c0-eqcheck-,$(C0_CHECK_LEVELS)): c0-eqcheck-%: $(C0_OUT)/eqcheck/%/status

# Scan shift. The top's 16 chains run through C0's slices and B1's
# formatter.
c0_scan_blocks_readout_top = $(C0_CHECK_NETLIST_bank_slice) build/b1/formatter/final/final.v

$(addprefix c0-scan-,$(C0_CHECK_LEVELS)): c0-scan-%:
	$(call scan_run,$*,$(C0_OUT)/scan/$*,$(C0_CHECK_NETLIST_$*) $(c0_scan_blocks_$*))
	@python3 scripts/scan_shift.py report --out $(C0_OUT)/scan/$*

# Four-state reset check. Each clock gate cell that C0 instantiates needs
# its model in macros/, since the kit's own models are written again
# without the cells that macros/ holds. Each level writes its cell models
# into a folder of its own, so that the two levels can run side by side.
c0_gate_cells = $(sort $(shell grep -ho '\bICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*\b' $(1) 2>/dev/null))
define c0_gate_models
	@for cell in $(call c0_gate_cells,$(1)); do grep -qs "^\s*module\s\+$$cell\b" macros/*.v \
	    || { echo "FAIL: $$cell has no model in macros/"; exit 1; }; done
endef

$(addprefix c0-xcheck-rtl-,$(C0_CHECK_LEVELS)): c0-xcheck-rtl-%:
	$(call c0_gate_models,$(call c0_check_rtl_files,$*))
	@$(MAKE) --no-print-directory xcheck-rtl-$* XCHECK_OUT=$(C0_OUT)/xcheck XCHECK_RTL="$(call c0_check_rtl_files,$*)"

$(addprefix c0-xcheck-gate-,$(C0_CHECK_LEVELS)): c0-xcheck-gate-%:
	$(call c0_gate_models,$(C0_CHECK_NETLIST_$*) $(if $(filter readout_top,$*),$(C0_CHECK_NETLIST_bank_slice)))
	@$(MAKE) --no-print-directory xcheck-gate-$* XCHECK_OUT=$(C0_OUT)/xcheck XCHECK_CELLS=$(C0_OUT)/xcheck/$*/cells \
	  XCHECK_NETLIST_bank_slice=$(C0_CHECK_NETLIST_bank_slice) XCHECK_NETLIST_readout_top=$(C0_CHECK_NETLIST_readout_top)

# Layout report on C0's finished DEF, its starting utilization from C0's
# own database before global placement. The top places C0's slice
# abstract and B1's formatter.
c0_layout_views_readout_top = $(C0_CHECK_VIEW_LEF_bank_slice) build/b1/formatter/views/formatter.lef
c0_floorplan = $(firstword $(wildcard flow/c0/readout_top/floorplan.tcl) flow/readout_top/floorplan.tcl)

$(addprefix c0-layout-report-,$(C0_CHECK_LEVELS)): c0-layout-report-%:
	python3 scripts/layout_report.py check $* --def $(C0_CHECK_DEF_$*) --start-def $(C0_CHECK_START_DEF_$*) \
	  --lef $(layout_report_lefs) $(c0_layout_views_$*) \
	  --floorplan $(c0_floorplan) --out $(C0_OUT)/layout_report/$*.txt

# Clock report on C0's sign-off runs at SS, TT and FF. Each SRAM gate's
# output must drive its SRAM's clock pin, and both must meet sign-off's
# clock-pin slew at TT. The means at TT and FF are shown for the balance
# against A0's latency.
$(addprefix c0-clock-report-,$(C0_CHECK_LEVELS)): c0-clock-report-%:
	@$(MAKE) --no-print-directory clock-report-$* TIMING_OUT=$(C0_OUT)/clocks \
	  TIMING_SIGNOFF_bank_slice=$(C0_CHECK_SIGNOFF_bank_slice) TIMING_SIGNOFF_readout_top=$(C0_CHECK_SIGNOFF_readout_top) \
	  TIMING_SIGNOFF_formatter=build/signoff/formatter_b1 CLOCK_CORNERS="TT FF" CLOCK_GATED_SRAMS=$(C0_GATED_SRAMS)

# Flat timing on C0's sign-off runs: setup at SS, hold at SS and FF, both
# modes, the top with C0's slices and B1's formatter
$(addprefix c0-timing-,$(C0_CHECK_LEVELS)): c0-timing-%:
	@$(MAKE) --no-print-directory flat-timing-$* TIMING_OUT=$(C0_OUT)/timing \
	  TIMING_SIGNOFF_bank_slice=$(C0_CHECK_SIGNOFF_bank_slice) TIMING_SIGNOFF_readout_top=$(C0_CHECK_SIGNOFF_readout_top) \
	  TIMING_SIGNOFF_formatter=build/signoff/formatter_b1

# The clock report's SRAM readings on A0's slice, whose SRAM clocks come
# from clock buffers: as C0's check it must fail on every SRAM, and with
# a clock-pin limit below A0's slews on the SRAMs and on the gates; as
# A0's check it passes.
C0_SELFTEST := $(C0_OUT)/clocks/selftest
c0_selftest_report = $(MAKE) --no-print-directory clock-report-bank_slice TIMING_OUT=$(C0_SELFTEST)/$(1) \
  TIMING_SIGNOFF_bank_slice=build/signoff/bank_slice CLOCK_CORNERS=TT $(2) > $(C0_SELFTEST)/$(1).log 2>&1

c0-clock-selftest:
	@rm -rf $(C0_SELFTEST)
	@mkdir -p $(C0_SELFTEST)
	@$(call c0_selftest_report,a0) || { tail -5 $(C0_SELFTEST)/a0.log; echo "FAIL: A0's slice fails the clock report"; exit 1; }
	@grep -q "^SRAM clock pins: 3 " $(C0_SELFTEST)/a0/bank_slice/clock_TT_func.rpt || { echo "FAIL: 3 SRAM clock pins not found"; exit 1; }
	@echo "ok:   A0's slice passes, $$(grep -c '/clk ' $(C0_SELFTEST)/a0/bank_slice/clock_TT_func.rpt) SRAM clock pins at TT"
	@! $(call c0_selftest_report,ungated,CLOCK_GATED_SRAMS=$(C0_GATED_SRAMS)) || { echo "FAIL: ungated SRAMs passed"; exit 1; }
	@test "$$(grep -c 'not by a clock gate' $(C0_SELFTEST)/ungated/bank_slice/clock_TT_func.rpt)" = 3 \
	  || { echo "FAIL: the ungated SRAMs were not found"; exit 1; }
	@echo "ok:   ungated: $$(grep -m1 'not by a clock gate' $(C0_SELFTEST)/ungated/bank_slice/clock_TT_func.rpt)"
	@! $(call c0_selftest_report,slew,CLOCK_PIN_SLEW_LIMIT_TT=15) || { echo "FAIL: a 15 ps limit passed"; exit 1; }
	@grep -q "at u_desc_fetch.u_desc_ram.u_ram/clk is over 15" $(C0_SELFTEST)/slew/bank_slice/clock_TT_func.rpt \
	  && grep -q "clock pins over 15" $(C0_SELFTEST)/slew/bank_slice/clock_TT_func.rpt \
	  || { echo "FAIL: no SRAM or clock pin over the 15 ps limit"; exit 1; }
	@echo "ok:   15 ps limit: $$(grep -m1 'clock pins over 15' $(C0_SELFTEST)/slew/bank_slice/clock_TT_func.rpt | cut -c1-100)"
