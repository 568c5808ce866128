# Scan shift simulation of the routed netlists in Poppy, four-state and
# without timing, from X

SCAN_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) $(wildcard macros/*.v)
SCAN_SIMULATOR := poppy sim -nospecify --timescale 1ns/1ps --threads $(threads)
SCAN_TIMEOUT := 3600

# The top's netlist instantiates the partitions, which come from their own
# routed netlists. SCAN_NETLIST stands in for the level's own netlist.
scan_netlist = $(or $(SCAN_NETLIST),build/$(1)/final/final.v)
scan_blocks_readout_top := build/bank_slice/final/final.v build/formatter/final/final.v

help_lines += "scan-LEVEL        scan shift through every chain of the routed LEVEL into build/scan/LEVEL (SCAN_NETLIST=file)"
help_lines += "scan-selftest     the scan shift run on the bank slice with one chain cut, which must fail"

.PHONY: $(addprefix scan-,$(levels)) scan-selftest

# $(call scan_run,LEVEL,FOLDER,NETLISTS): trace, simulation and report.
# The report reads the simulator's exit status, so that a crash or a
# time-out fails the level like a broken chain.
define scan_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@test -n "$(filter %/asap7sc7p5t_SEQ_RVT_TT_220101.v,$(SCAN_MODELS))" || { echo "FAIL: no cell models"; exit 1; }
	@python3 scripts/scan_shift.py prepare --level $(1) --out $(2) --netlist $(3) --models $(SCAN_MODELS)
	@status=0; timeout $(SCAN_TIMEOUT) $(SCAN_SIMULATOR) --top scan_shift_tb -f $(2)/files.f tb/scan_shift_tb.sv \
	  > $(2)/sim.log 2>&1 || status=$$?; echo $$status > $(2)/sim.status
endef

$(addprefix scan-,$(levels)): scan-%:
	$(call scan_run,$*,build/scan/$*,$(call scan_netlist,$*) $(scan_blocks_$*))
	@python3 scripts/scan_shift.py report --out build/scan/$*

# One scan input of the bank slice's chain 1 is left open in a copy of its
# netlist. The run on that copy must fail in the simulation, on chain 1 only.
scan-selftest:
	@rm -rf build/scan/selftest
	@mkdir -p build/scan/selftest
	@python3 scripts/scan_shift.py prepare --level bank_slice --out build/scan/selftest/whole \
	  --netlist build/bank_slice/final/final.v --models $(SCAN_MODELS) > build/scan/selftest/whole.log
	@python3 scripts/scan_shift.py cut --netlist build/bank_slice/final/final.v \
	  --chains build/scan/selftest/whole/chains.json --chain 1 --out build/scan/selftest/cut.v
	$(call scan_run,bank_slice,build/scan/selftest/cut,build/scan/selftest/cut.v)
	@! python3 scripts/scan_shift.py report --out build/scan/selftest/cut
	@python3 scripts/scan_shift.py expect-cut --out build/scan/selftest/cut --chain 1
