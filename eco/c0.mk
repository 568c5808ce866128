# C0 revision: A0's sources with B1's patches and then C0's, in build/c0

c0_dir := build/c0
c0_patches := eco/b1/rtl.patch eco/b1/model.patch eco/b1/bench.patch eco/c0/rtl.patch
c0_cases := starvation drop_status pick_faults status_bits

help_lines += "c0                A0's rtl, model, tb and cases with B1's patches and C0's, and C0's design files, in build/c0"

.PHONY: c0

# A patch that needs fuzz, or a hunk that is already in, stops the copy
c0:
	@rm -rf $(c0_dir)/rtl $(c0_dir)/model $(c0_dir)/tb $(c0_dir)/tests $(c0_dir)/design.json $(c0_dir)/designs
	@mkdir -p $(c0_dir)/tests
	@cp -r rtl model tb $(c0_dir)/
	@cp -r tests/cases $(c0_dir)/tests/
	@for patch in $(c0_patches); do \
	    patch -d $(c0_dir) -p1 -F0 -N --batch --no-backup-if-mismatch -r - < $$patch > $(c0_dir)/patch.log 2>&1 \
	        || { cat $(c0_dir)/patch.log; echo "$$patch does not apply cleanly"; exit 1; }; \
	    echo "applied $$patch"; done
	@cd $(c0_dir)/tests/cases && python3 make_cases.py $(c0_cases)
	@python3 $(c0_dir)/model/test_readout_model.py
	@python3 eco/c0/design_files.py
	@echo "C0 sources and design files in $(c0_dir)"
