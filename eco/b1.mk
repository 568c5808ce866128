# B1 stepping: A0's sources with the patches of eco/b1, in build/b1
#
# Include it from the Makefile, or run it beside it:
#   make -f Makefile -f eco/b1.mk b1

B1_DIR ?= build/b1
b1_dir := $(B1_DIR)
b1_patches := eco/b1/rtl.patch eco/b1/model.patch eco/b1/bench.patch
b1_cases := starvation drop_status pick_faults status_bits
b1_new_runs := starvation drop_status status_bits

help_lines += "b1                A0's rtl, model, tb and cases with the B1 patches, and B1's design files, in build/b1"
help_lines += "b1-new-runs       B1's new bench runs, which must fail on the A0 RTL and pass on B1's"

.PHONY: b1 b1-new-runs FORCE

# $(call b1_stamp,STAMP,FILES,SETTINGS,RESULT[,FIRST]): STAMP holds the
# hashes of FILES and the SETTINGS text as they are now, and the .built
# file beside it those that RESULT was built from. STAMP takes RESULT's
# date where the two agree and the present time where they differ, so a
# stage runs again on a change of content only, and an edit that is
# undone before the next run leaves RESULT alone. Without a RESULT, STAMP
# is replaced only when its content changes (a0.sha256).
# The hashing runs in make's own shell call, on a line that starts with +
# and is empty once expanded, so that make -n lists exactly the stages
# whose inputs changed. A missing or unreadable input fails the stage.
# A build folder from before these rules holds results without a .built
# file. Such a RESULT is taken as built from its inputs as they are, after
# the shell command FIRST, so the first run keeps it.
b1_missing = $(filter-out $(wildcard $(1)),$(1))

define b1_stamp
$(if $(call b1_missing,$(2)),@echo "$(1): missing $(call b1_missing,$(2))"; exit 1,$(shell \
  stamp=$(1); built=$(1:.sha256=.built); result=$(4); new=$(1).$$$$.new; mkdir -p $(dir $(1)); \
  if ! { sha256sum $(2) $(if $(strip $(3)),&& echo "$(strip $(3))"); } > $$new 2> /dev/null; then \
      rm -f $$new; echo '@echo "$(1): an input cannot be read"; exit 1'; exit 0; fi; \
  if [ -z "$$result" ]; then cmp -s $$new $$stamp && rm $$new || mv $$new $$stamp; exit 0; fi; \
  if [ -e $$stamp ] && [ -n "$$(find $$result -newer $$stamp 2>/dev/null)" ]; then cp $$stamp $$built; fi; \
  if [ ! -e $$built ]; then $(or $(5),true); \
      if [ -e $$result ]; then cp $$new $$built; echo "$$result: taken as built from its inputs as they are" >&2; fi; fi; \
  cmp -s $$new $$stamp && rm $$new || mv $$new $$stamp; \
  if [ -e $$result ] && cmp -s $$stamp $$built; then touch -r $$result $$stamp; else touch $$stamp; fi))
endef

# Sources
# The copy is redone when the content of A0's sources, of the patches or
# of the scripts that finish it changes.
b1_source_files = $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) \
  $(b1_patches) eco/b1/design_files.py design.json designs/bank_slice.json

$(b1_dir)/stamp/sources.sha256: FORCE
	+$(call b1_stamp,$@,$(b1_source_files),$(b1_cases) $(shell python3 --version),$(b1_dir)/design.json)

# A patch that needs fuzz, or a hunk that is already in, stops the copy
$(b1_dir)/design.json: $(b1_dir)/stamp/sources.sha256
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

$(b1_dir)/designs/bank_slice.json: $(b1_dir)/design.json ;

b1: $(b1_dir)/design.json $(b1_dir)/designs/bank_slice.json

# The B1 bench, built once on B1's RTL and once on A0's
b1_top_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
b1_bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(b1_dir)/design.json)
b1_sim_design = $(if $(filter a0,$(1)),design.json,$(b1_dir)/design.json)
b1_sim_options := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

.NOTINTERMEDIATE: $(b1_dir)/stamp/sim_%.sha256

$(b1_dir)/stamp/sim_%.sha256: FORCE $(b1_dir)/design.json
	+$(call b1_stamp,$@,$(wildcard macros/*.v) $(call b1_top_files,$(call b1_sim_design,$*)) $(b1_bench_files),\
	  $(b1_sim_options) $(shell verilator --version),$(b1_dir)/sim/$*/readout_tb)

$(b1_dir)/sim/%/readout_tb: $(b1_dir)/stamp/sim_%.sha256
	@mkdir -p $(@D)
	@verilator $(b1_sim_options) -j 4 --top readout_tb \
	    --Mdir $(@D) -o readout_tb macros/*.v \
	    $(call b1_top_files,$(call b1_sim_design,$*)) $(b1_bench_files) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Each new run must pass on B1 and fail on A0 with BENCH FAIL. It is a
# check, and runs every time, as the bench runs of sign-off do.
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
