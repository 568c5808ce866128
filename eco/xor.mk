# KLayout XOR of the B1 stepping against A0: no layer below M1 may change.
# The layers are classed by the kit's KLayout technology, whose layer map
# the flow's GDS merge writes by.

XOR_PYTHON ?= $(or $(PYTHON_EXE),python3)
XOR_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
XOR_LEVELS := bank_slice formatter readout_top
XOR_THREADS ?= 4

help_lines += "xor-LEVEL         XOR of LEVEL's B1 GDS against A0 into build/xor/LEVEL.txt"
help_lines += "xor-selftest      the XOR check on a small case and on faulty copies of it"
help_lines += "xor-selftest-LEVEL  the XOR check on faulty copies of LEVEL's A0 GDS"
help_lines += "gds-stamp-selftest  the GDS rewrite without dates, twice on the small case and on faulty input"

.PHONY: $(addprefix xor-,$(XOR_LEVELS)) xor-selftest $(addprefix xor-selftest-,$(XOR_LEVELS)) gds-stamp-selftest

# No prerequisites, so that a check never starts a layout run. A missing
# GDS fails the check.
$(addprefix xor-,$(XOR_LEVELS)): xor-%:
	$(XOR_PYTHON) scripts/gds_xor.py compare build/$*/final/final.gds build/b1/$*/final/final.gds \
	  --top $* --tech $(XOR_TECH) --threads $(XOR_THREADS) --out build/xor/$*.txt

# Tiles of 0.4 um cut the small case's shapes, so both ways of working are
# tried on polygons that cross tiles
xor-selftest:
	$(XOR_PYTHON) scripts/gds_xor.py selftest tests/cases/gds_xor/block.txt --top xor_top \
	  --tech $(XOR_TECH) --tile 0.4 --threads 2 --out build/xor/selftest/case

$(addprefix xor-selftest-,$(XOR_LEVELS)): xor-selftest-%:
	$(XOR_PYTHON) scripts/gds_xor.py selftest build/$*/final/final.gds --top $* --modes deep \
	  --tech $(XOR_TECH) --threads $(XOR_THREADS) --out build/xor/selftest/$*

gds-stamp-selftest:
	$(XOR_PYTHON) scripts/gds_stamp.py tests/cases/gds_xor/block.txt build/xor/selftest/stamp --selftest xor_top
