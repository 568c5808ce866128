# B1 stepping: A0's sources with the patches of eco/b1, in build/b1
#
# Include it from the Makefile, or run it beside it:
#   make -f Makefile -f eco/b1.mk b1

b1_dir := build/b1
b1_patches := eco/b1/rtl.patch eco/b1/model.patch eco/b1/bench.patch
b1_cases := starvation drop_status pick_faults
b1_new_runs := starvation drop_status

help_lines += "b1                A0's rtl, model, tb and cases with the B1 patches, and B1's design files, in build/b1"
help_lines += "b1-new-runs       B1's new bench runs, which must fail on the A0 RTL and pass on B1's"

.PHONY: b1 b1-new-runs

# A patch that needs fuzz, or a hunk that is already in, stops the copy
b1:
	@rm -rf $(b1_dir)/rtl $(b1_dir)/model $(b1_dir)/tb $(b1_dir)/tests
	@mkdir -p $(b1_dir)/tests
	@cp -r rtl model tb $(b1_dir)/
	@cp -r tests/cases $(b1_dir)/tests/
	@for patch in $(b1_patches); do \
	    patch -d $(b1_dir) -p1 -F0 -N --batch --no-backup-if-mismatch -r - < $$patch > $(b1_dir)/patch.log 2>&1 \
	        || { cat $(b1_dir)/patch.log; echo "$$patch does not apply cleanly"; exit 1; }; \
	    echo "applied $$patch"; done
	@cd $(b1_dir)/tests/cases && python3 make_cases.py $(b1_cases)
	@python3 $(b1_dir)/model/test_readout_model.py
	@python3 eco/b1/design_files.py
	@echo "B1 sources and design files in $(b1_dir)"

# The B1 bench, built once on B1's RTL and once on A0's
b1_top_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
b1_bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(b1_dir)/design.json)

$(b1_dir)/sim/%/readout_tb: b1
	@mkdir -p $(@D)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --top readout_tb \
	    --Mdir $(@D) -o readout_tb macros/*.v \
	    $(call b1_top_files,$(if $(filter a0,$*),design.json,$(b1_dir)/design.json)) $(b1_bench_files) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Each new run must pass on B1 and fail on A0 with BENCH FAIL
b1-new-runs: $(b1_dir)/sim/b1/readout_tb $(b1_dir)/sim/a0/readout_tb
	@for run in $(b1_new_runs); do \
	    for rtl in b1 a0; do \
	        log=$(b1_dir)/sim/$$rtl/$$run.log; \
	        timeout 600 $(b1_dir)/sim/$$rtl/readout_tb +test=$$run +seed=1 +cases=$(b1_dir)/tests/cases > $$log 2>&1; \
	        status=$$?; \
	        if [ $$rtl = b1 ]; then \
	            if [ $$status -ne 0 ] || [ "$$(tail -n 20 $$log | grep -c '^BENCH PASS')" -ne 1 ] || grep -q "BENCH FAIL" $$log; then \
	                grep -m1 "BENCH FAIL" $$log; echo "$$run on the B1 RTL: failed (exit $$status), log in $$log"; exit 1; fi; \
	            echo "$$run on the B1 RTL: BENCH PASS"; \
	        else \
	            if ! grep -q "BENCH FAIL" $$log; then \
	                echo "$$run on the A0 RTL: passed (exit $$status), but must fail; log in $$log"; exit 1; fi; \
	            echo "$$run on the A0 RTL: $$(grep -m1 'BENCH FAIL' $$log | cut -c1-160)"; \
	        fi; \
	    done; \
	done

# The four-state reset check on B1's netlists: the top links the B1 slice
help_lines += "b1-xcheck-gate-LEVEL  the reset check on B1's final netlist of LEVEL (bank_slice, readout_top)"
.PHONY: b1-xcheck-gate-bank_slice b1-xcheck-gate-readout_top
b1-xcheck-gate-bank_slice b1-xcheck-gate-readout_top: b1-xcheck-gate-%:
	$(MAKE) --no-print-directory xcheck-gate-$* XCHECK_OUT=$(b1_dir)/xcheck \
	  XCHECK_NETLIST_bank_slice=$(b1_dir)/bank_slice/final/final.v \
	  XCHECK_NETLIST_readout_top=$(b1_dir)/readout_top/final/final.v
