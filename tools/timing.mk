# Clock tree reports and flat timing of the routed levels, run on laypnr
# from sign-off's netlists and parasitics, into build/timing

TIMING_TOOL := /usr/local/bin/laypnr
TIMING_RUN := $(TIMING_TOOL) -threads 4 -no_init -no_splash -exit
TIMING_KIT := $(FLOW_HOME)/platforms/asap7
TIMING_SIGNOFF ?= build/signoff
# Where the reports go, and each level's sign-off folder, which the B1
# stepping's clock report (tools/b1.mk) points at its own runs
TIMING_OUT ?= build/timing
$(foreach level,bank_slice formatter readout_top,$(eval TIMING_SIGNOFF_$(level) ?= $(TIMING_SIGNOFF)/$(level)))

help_lines += "clock-report-LEVEL  insertion delay, skew and clock slew of the routed LEVEL into build/timing/LEVEL"
help_lines += "flat-timing       setup and hold of the top with its partitions linked flat into build/timing/readout_top"
help_lines += "flat-timing-LEVEL setup and hold of LEVEL, a top with its partitions linked flat, into build/timing/LEVEL"
help_lines += "clock-selftest    the clock report and flat timing on tests/cases, good and bad inputs"

.PHONY: $(addprefix clock-report-,$(levels)) $(addprefix flat-timing-,$(levels)) flat-timing clock-selftest timing-libs

# Kit views of one corner: LVT, RVT and SLVT cells and the SRAMs, which
# have one view for every corner
TIMING_LEFS := $(TIMING_KIT)/lef/asap7_tech_1x_201209.lef \
  $(TIMING_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TIMING_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TIMING_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(TIMING_KIT)/lef/fakeram_256x128.lef \
  $(TIMING_KIT)/lef/fakeram7_64x256.lef
TIMING_SRAM_LIBS := $(TIMING_KIT)/lib/NLDM/fakeram_256x128.lib $(TIMING_KIT)/lib/NLDM/fakeram7_64x256.lib
TIMING_CORNERS := SS FF TT
timing_seq_libs = $(foreach flavour,LVT RVT SLVT,build/timing/lib/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
timing_libs = $(foreach flavour,LVT RVT SLVT,$(filter-out %_250407.lib.gz %_SEQ_$(flavour)_$(1)_nldm_220123.lib,\
  $(sort $(wildcard $(TIMING_KIT)/lib/NLDM/asap7sc7p5t_*_$(flavour)_$(1)_nldm_2*.lib*)))) \
  $(call timing_seq_libs,$(1)) $(TIMING_SRAM_LIBS)

# The kit's clock gates pass a clock edge only under a condition on ENA
# and SE, which OpenSTA reads as false where scan_en holds SE at 1. In
# shift mode sta then lost the clock at 4,057 of the bank slice's 6,804
# sinks. The copies drop that condition, as sign-off's own copies do.
build/timing/lib/%.lib: $(TIMING_KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@.new
	@mv $@.new $@

timing-libs: $(foreach corner,$(TIMING_CORNERS),$(call timing_seq_libs,$(corner)))

# Netlists and parasitics of each level, as sign-off exports them. The
# top links its partitions from their own netlists, and reads each one's
# parasitics under its instance.
timing_spef = $(TIMING_SIGNOFF_$(1))/parasitics/$(2).spef
TIMING_BLOCKS := u_bank0:bank_slice u_bank1:bank_slice u_bank2:bank_slice u_bank3:bank_slice u_formatter:formatter

bank_slice_timing_netlists = $(TIMING_SIGNOFF_bank_slice)/layout/final.v
formatter_timing_netlists = $(TIMING_SIGNOFF_formatter)/layout/final.v
readout_top_timing_netlists = $(TIMING_SIGNOFF_readout_top)/layout/final.v \
  $(bank_slice_timing_netlists) $(formatter_timing_netlists)
bank_slice_timing_spefs = $(call timing_spef,bank_slice,$(1))
formatter_timing_spefs = $(call timing_spef,formatter,$(1))
readout_top_timing_spefs = $(call timing_spef,readout_top,$(1)) \
  $(foreach block,$(TIMING_BLOCKS),$(word 1,$(subst :, ,$(block)))=$(call timing_spef,$(word 2,$(subst :, ,$(block))),$(1)))

# $(call timing_session,SCRIPT,LEVEL,CORNER,MODE,NAME,SETTINGS): one corner
# and mode in a session of its own, with its report in NAME.rpt. A
# failed session is noted in failed and the next one still runs.
define timing_session
	@echo "$(subst _, ,$(notdir $(basename $(1)))) of $(2) at $(3), $(4) mode"
	@env TIMING_TOP=$(2) TIMING_CORNER=$(3) TIMING_MODE=$(4) TIMING_SDC=constraints/$(2).$(4).sdc \
	  TIMING_LIBS="$(call timing_libs,$(3))" TIMING_LEFS="$(TIMING_LEFS)" \
	  TIMING_NETLISTS="$($(2)_timing_netlists)" TIMING_SPEFS="$(call $(2)_timing_spefs,$(3))" \
	  TIMING_REPORT=$(TIMING_OUT)/$(2)/$(5).rpt $(6) \
	  $(TIMING_RUN) $(1) > $(TIMING_OUT)/$(2)/$(5).log 2>&1 || echo "$(5)" >> $(TIMING_OUT)/$(2)/failed
	@awk '/^Startpoint:/ { skip = 1 } !skip { print } /slack \(/ { skip = 0 }' $(TIMING_OUT)/$(2)/$(5).rpt 2>/dev/null \
	  || tail -5 $(TIMING_OUT)/$(2)/$(5).log
endef

# The specification's limits on the tree, in ps. CLOCK_INSERTION_LIMITS
# and CLOCK_SKEW_LIMIT can be lowered on make's command line for a trial.
CLOCK_INSERTION_LIMITS ?= core_clk 595 cfg_clk 714
CLOCK_SKEW_LIMIT ?= 100
clock_settings = CLOCK_TREE=$(1) CLOCK_INSERTION_LIMITS="$(CLOCK_INSERTION_LIMITS)" CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)

# Every session lists the SRAM clock pins with their drivers and counts
# them. Sign-off holds every clock pin to 60 ps of slew at the typical
# corner, which the report applies at TT to the sinks and the clock gates'
# outputs. CLOCK_GATED_SRAMS names the SRAM masters whose clock pin must
# be driven by a clock gate's output, and CLOCK_CORNERS adds functional
# sessions at more corners.
CLOCK_PIN_SLEW_LIMIT_TT ?= 60
CLOCK_GATED_SRAMS ?=
CLOCK_CORNERS ?=
clock_srams_bank_slice := 3
clock_srams_formatter := 2
clock_srams_readout_top := 14
clock_pin_settings = CLOCK_PIN_SLEW_LIMIT=$(CLOCK_PIN_SLEW_LIMIT_$(2)) CLOCK_SRAM_COUNT=$(clock_srams_$(1)) \
  CLOCK_GATED_SRAMS="$(CLOCK_GATED_SRAMS)"

# Insertion and skew are judged at SS in functional mode. Where a level's
# SDC limits the slew on clock paths, the tree's slew is judged at every
# corner in both modes as well.
clock_slew_sdc = $(shell grep -l -e '-clock_path' constraints/$(1).*.sdc 2>/dev/null)
clock_slew_sessions = $(if $(call clock_slew_sdc,$(1)),FF:func TT:func SS:shift FF:shift TT:shift) \
  $(foreach corner,$(filter-out SS,$(CLOCK_CORNERS)),$(if $(call clock_slew_sdc,$(1)),,$(corner):func))

define timing_newline


endef

# $(call clock_slew_session,LEVEL,CORNER MODE)
clock_slew_session = $(call timing_session,scripts/clock_report.tcl,$(1),$(word 1,$(2)),$(word 2,$(2)),clock_$(word 1,$(2))_$(word 2,$(2)),\
  $(call clock_settings,0) $(call clock_pin_settings,$(1),$(word 1,$(2))))

define clock_report
clock-report-$(1): timing-libs
	@rm -rf $(TIMING_OUT)/$(1)/clock_* $(TIMING_OUT)/$(1)/failed
	@mkdir -p $(TIMING_OUT)/$(1)
	$$(call timing_session,scripts/clock_report.tcl,$(1),SS,func,clock_SS_func,$$(call clock_settings,1) $$(call clock_pin_settings,$(1),SS))
	$$(foreach session,$$(call clock_slew_sessions,$(1)),$$(call clock_slew_session,$(1),$$(subst :, ,$$(session)))$$(timing_newline))
	@if [ -s $(TIMING_OUT)/$(1)/failed ]; then echo "clock report of $(1) failed:" `cat $(TIMING_OUT)/$(1)/failed`; exit 1; fi
endef
$(foreach level,$(levels),$(eval $(call clock_report,$(level))))

# Flat timing: setup at SS, hold at SS and FF, in both modes. The top
# links its partitions, a partition stands alone.
FLAT_PATHS ?= 5
define flat_timing
flat-timing-$(1): timing-libs
	@rm -rf $(TIMING_OUT)/$(1)/flat_* $(TIMING_OUT)/$(1)/failed
	@mkdir -p $(TIMING_OUT)/$(1)
	$$(call timing_session,scripts/flat_timing.tcl,$(1),SS,func,flat_SS_func,FLAT_CHECKS="setup hold" FLAT_PATHS=$$(FLAT_PATHS))
	$$(call timing_session,scripts/flat_timing.tcl,$(1),SS,shift,flat_SS_shift,FLAT_CHECKS="setup hold" FLAT_PATHS=$$(FLAT_PATHS))
	$$(call timing_session,scripts/flat_timing.tcl,$(1),FF,func,flat_FF_func,FLAT_CHECKS=hold FLAT_PATHS=$$(FLAT_PATHS))
	$$(call timing_session,scripts/flat_timing.tcl,$(1),FF,shift,flat_FF_shift,FLAT_CHECKS=hold FLAT_PATHS=$$(FLAT_PATHS))
	@if [ -s $(TIMING_OUT)/$(1)/failed ]; then echo "flat timing of $(1) failed:" `cat $(TIMING_OUT)/$(1)/failed`; exit 1; fi
endef
$(foreach level,$(levels),$(eval $(call flat_timing,$(level))))

flat-timing: flat-timing-readout_top

# Both scripts on the small two-level design of tests/cases, whose
# netlists and parasitics timing_cases.py writes. Each bad input must fail
# with its own message.
TIMING_CASES := tests/cases
TIMING_SELFTEST := build/timing/selftest
timing_case_block = TIMING_TOP=timing_block TIMING_NETLISTS=$(TIMING_CASES)/timing_block.v \
  TIMING_SPEFS=$(TIMING_CASES)/timing_block.spef TIMING_SDC=$(TIMING_CASES)/timing_block.sdc
timing_case_top = TIMING_TOP=timing_top \
  TIMING_NETLISTS="$(TIMING_CASES)/timing_top.v $(TIMING_CASES)/timing_block.v" \
  TIMING_SPEFS="$(TIMING_CASES)/timing_top.spef u_left=$(TIMING_CASES)/timing_block.spef u_right=$(TIMING_CASES)/timing_block.spef"

# $(call timing_case,NAME,SCRIPT,CORNER,EXIT STATUS,TEXT,SETTINGS): the run
# passes when it ends with that status and its log holds that text
define timing_case
	@status=0; env TIMING_CORNER=$(3) TIMING_MODE=func TIMING_LIBS="$(call timing_libs,$(3))" TIMING_LEFS="$(TIMING_LEFS)" \
	  TIMING_REPORT=$(TIMING_SELFTEST)/$(1).rpt $(6) $(TIMING_RUN) $(2) > $(TIMING_SELFTEST)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq $(4) ] && grep -q -e "$(5)" $(TIMING_SELFTEST)/$(1).log; then \
	  echo "ok:   $(1)"; echo pass >> $(TIMING_SELFTEST)/results; \
	else \
	  echo "FAIL: $(1) ended with $$status, expected $(4) and \"$(5)\""; echo fail >> $(TIMING_SELFTEST)/results; \
	fi
endef

clock-selftest: timing-libs
	@rm -rf $(TIMING_SELFTEST)
	@mkdir -p $(TIMING_SELFTEST)
	$(call timing_case,block_clock,scripts/clock_report.tcl,SS,0,report of timing_block at SS func: PASS,\
	  $(timing_case_block) $(call clock_settings,1))
	$(call timing_case,top_clock,scripts/clock_report.tcl,SS,0,limit on core_clk: 120 ps,\
	  $(timing_case_top) TIMING_SDC=$(TIMING_CASES)/timing_top.sdc $(call clock_settings,1))
	$(call timing_case,top_flat_SS,scripts/flat_timing.tcl,SS,0,timing of timing_top at SS func: PASS,\
	  $(timing_case_top) TIMING_SDC=$(TIMING_CASES)/timing_top.sdc FLAT_CHECKS="setup hold")
	$(call timing_case,top_flat_FF,scripts/flat_timing.tcl,FF,0,timing of timing_top at FF func: PASS,\
	  $(timing_case_top) TIMING_SDC=$(TIMING_CASES)/timing_top.sdc FLAT_CHECKS=hold)
	$(call timing_case,block_insertion_over,scripts/clock_report.tcl,SS,1,FAIL: core_clk insertion,\
	  $(timing_case_block) CLOCK_TREE=1 CLOCK_INSERTION_LIMITS="core_clk 50" CLOCK_SKEW_LIMIT=100)
	$(call timing_case,block_unclocked,scripts/clock_report.tcl,SS,1,sinks without a clock arrival,\
	  $(timing_case_block) TIMING_SDC=$(TIMING_CASES)/timing_block.unclocked.sdc $(call clock_settings,1))
	$(call timing_case,top_clock_slew_over,scripts/clock_report.tcl,SS,1,clock tree pins over their slew limit,\
	  $(timing_case_top) TIMING_SDC=$(TIMING_CASES)/timing_top.tight.sdc $(call clock_settings,0))
	$(call timing_case,top_flat_setup_over,scripts/flat_timing.tcl,SS,1,FAIL: setup fails at,\
	  $(timing_case_top) TIMING_SDC=$(TIMING_CASES)/timing_top.tight.sdc FLAT_CHECKS=setup)
	$(call timing_case,top_flat_missing_spef,scripts/flat_timing.tcl,SS,1,FAIL: missing input,\
	  $(timing_case_top) TIMING_SDC=$(TIMING_CASES)/timing_top.sdc FLAT_CHECKS=setup \
	  TIMING_SPEFS="$(TIMING_CASES)/timing_top.spef u_left=$(TIMING_CASES)/timing_block.spef u_right=$(TIMING_SELFTEST)/absent.spef")
	@echo "`grep -c pass $(TIMING_SELFTEST)/results` passed, `grep -c fail $(TIMING_SELFTEST)/results` failed"
	@! grep -q fail $(TIMING_SELFTEST)/results

# Hold cells of a routed level by the class of endpoint they delay, with
# their area and their power at the typical corner, from sign-off's
# netlist and parasitics. The top reads its partitions' typical views. A
# flow's own netlist and parasitics can stand in, for example
#   make hold-classes-readout_top hold_netlist=build/readout_top/final/final.v hold_spef=build/readout_top/final/final.spef
help_lines += "hold-classes-LEVEL  hold cells of the routed LEVEL by endpoint class into build/timing/LEVEL/hold_classes.rpt"
.PHONY: $(addprefix hold-classes-,$(levels))
hold_view_libs_readout_top = $(foreach level,$(partitions),build/$(level)/views/$(level)_typical.lib)
hold_view_libs ?= $(hold_view_libs_$(1))
$(addprefix hold-classes-,$(levels)): hold-classes-%: timing-libs
	@mkdir -p build/timing/$*
	@env HOLD_LEVEL=$* HOLD_LIBS="$(call timing_libs,TT) $(call hold_view_libs,$*)" \
	  HOLD_NETLIST=$(or $(hold_netlist),$(TIMING_SIGNOFF_$*)/layout/final.v) \
	  HOLD_SPEF=$(or $(hold_spef),$(call timing_spef,$*,TT)) \
	  HOLD_SDC=constraints/$*.func.sdc HOLD_REPORT=build/timing/$*/hold_classes.rpt \
	  $(TIMING_RUN) scripts/hold_classes.tcl > build/timing/$*/hold_classes.log 2>&1 \
	  || { tail -20 build/timing/$*/hold_classes.log; exit 1; }
	@cat build/timing/$*/hold_classes.rpt
