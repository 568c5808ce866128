# Four-state reset check of tb/xcheck_tb.sv on poppy, at RTL and on the final netlists

XCHECK_OUT ?= build/xcheck
XCHECK_CELLS ?= $(XCHECK_OUT)/cells
XCHECK_SIM := poppy sim --timescale 1ns/1ps --threads 2 --build-threads 2
XCHECK_TIMEOUT := 1800
XCHECK_NETLIST_bank_slice ?= build/bank_slice/final/final.v
XCHECK_NETLIST_formatter ?= build/formatter/final/final.v
XCHECK_NETLIST_readout_top ?= build/readout_top/final/final.v
XCHECK_SELFTEST := build/xcheck/selftest

help_lines += "xcheck-rtl-LEVEL  four-state reset check of the RTL of LEVEL (XCHECK_RTL=files)"
help_lines += "xcheck-gate-LEVEL four-state reset check of the final netlist of LEVEL (XCHECK_NETLIST_LEVEL=file)"
help_lines += "xcheck-selftest   the reset check on broken copies, each of which must fail"

.PHONY: xcheck-selftest

# $(call xcheck_run,LEVEL,FOLDER,EXTRA OPTIONS): the simulation, which passes
# only with exit 0 and the bench's own PASS line
define xcheck_run
	@timeout $(XCHECK_TIMEOUT) $(XCHECK_SIM) $(3) -f $(2)/files.f --top xcheck_tb -G 'LEVEL="$(1)"' \
	    > $(2)/sim.log 2>&1; status=$$?; \
	    grep -h "^xcheck \|^traffic: " $(2)/sim.log | sed 's/^/  /'; \
	    if [ $$status -ne 0 ] || ! grep -q "^xcheck $(1): PASS" $(2)/sim.log; then \
	        grep -h "UNKNOWN\|TRAFFIC\|FATAL\|error" $(2)/sim.log | head -30; \
	        echo "xcheck of $(1) failed (exit $$status), log in $(2)/sim.log"; exit 1; fi
endef

# RTL
xcheck-rtl-%: FORCE
	@mkdir -p $(XCHECK_OUT)/$*/rtl
	@echo "four-state reset check of the RTL of $*"
	@python3 scripts/xcheck.py files --level $* --kind rtl --rtl "$(XCHECK_RTL)" --out $(XCHECK_OUT)/$*/rtl/files.f
	@python3 scripts/xcheck.py ports --level $* $$(grep -v "^tb/" $(XCHECK_OUT)/$*/rtl/files.f)
	$(call xcheck_run,$*,$(XCHECK_OUT)/$*/rtl)

# Netlists. The kit's cell models are used without their timing blocks, and
# the top links the partitions' own netlists.
xcheck-gate-%: FORCE
	@mkdir -p $(XCHECK_OUT)/$*/gate
	@python3 scripts/xcheck.py cells --out $(XCHECK_CELLS) > /dev/null
	@python3 scripts/xcheck.py files --level $* --kind gate --cells $(XCHECK_CELLS) \
	    $(foreach level,$(levels),--netlist $(level)=$(XCHECK_NETLIST_$(level))) \
	    --out $(XCHECK_OUT)/$*/gate/files.f > $(XCHECK_OUT)/$*/gate/netlists.txt
	@echo "four-state reset check of $$(cat $(XCHECK_OUT)/$*/gate/netlists.txt)"
	@python3 scripts/xcheck.py ports --level $* $(XCHECK_NETLIST_$*)
	$(call xcheck_run,$*,$(XCHECK_OUT)/$*/gate,-nospecify)

# Self-test. Each broken copy of the bank slice must fail, and for its own
# reason.
# $(call xcheck_must_fail,CASE,GOAL AND SETTINGS,TEXT THAT THE FAILURE PRINTS)
define xcheck_must_fail
	@if $(MAKE) --no-print-directory $(2) XCHECK_OUT=$(XCHECK_SELFTEST)/$(1) > $(XCHECK_SELFTEST)/$(1).log 2>&1; then \
	    echo "xcheck self-test $(1): passed, but must fail"; exit 1; fi
	@grep -q "$(3)" $(XCHECK_SELFTEST)/$(1).log || \
	    { tail -5 $(XCHECK_SELFTEST)/$(1).log; echo "xcheck self-test $(1): failed without '$(3)'"; exit 1; }
	@echo "xcheck self-test $(1): fails as it must: $$(grep -m1 "$(3)" $(XCHECK_SELFTEST)/$(1).log | cut -c1-110)"
endef

xcheck-selftest:
	@rm -rf $(XCHECK_SELFTEST)
	@mkdir -p $(XCHECK_SELFTEST)
	@python3 scripts/xcheck.py break --out $(XCHECK_SELFTEST) --netlist $(XCHECK_NETLIST_bank_slice)
	$(call xcheck_must_fail,no_reset,xcheck-rtl-bank_slice \
	    XCHECK_RTL="$$(cat $(XCHECK_SELFTEST)/no_reset/rtl.txt)",UNKNOWN ann_valid)
	$(call xcheck_must_fail,missing_port,xcheck-rtl-bank_slice \
	    XCHECK_RTL="$$(cat $(XCHECK_SELFTEST)/missing_port/rtl.txt)",sts_bypass is not a port of bank_slice)
	$(call xcheck_must_fail,tied_flop,xcheck-gate-bank_slice \
	    XCHECK_NETLIST_bank_slice=$(XCHECK_SELFTEST)/tied_flop/final.v,UNKNOWN ann_valid)
	$(call xcheck_must_fail,cut_netlist,xcheck-gate-bank_slice \
	    XCHECK_NETLIST_bank_slice=$(XCHECK_SELFTEST)/cut_netlist/final.v,cut_netlist/final.v:[0-9]*: error)
	@echo "xcheck self-test: 4 broken inputs, 4 failed as they must"
