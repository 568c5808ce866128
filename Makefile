# Readout engine build. Every result lands under build/.

.DEFAULT_GOAL := help

include tools/flow.mk
-include tools/layout.mk
-include tools/timing.mk
-include tools/xcheck.mk
-include tools/scan.mk
include eco/xor.mk
include eco/b1.mk
-include tools/b1.mk
-include eco/c0.mk
-include tools/c0.mk
-include tools/c0_checks.mk
-include scripts/power.mk

help:
	@echo "make targets:"
	@for line in $(help_lines); do echo "  $$line"; done

.PHONY: help

# CI places the main partition, so its early sign-off reads the placed DEF
ifneq ($(wildcard tools/layout.mk),)
early_input_$(main_partition) = build/$(main_partition)/placed.def
ci_layout = ci-place ci-floorplan
endif

# Model checks (Murphi), outside CI
model:
	$(MAKE) -C model

# The reference model's own tests
ci-model:
	python3 model/test_readout_model.py

# Sign-off's function checks at each level. The top's run also draws the
# mutants, which cover the RTL of every level.
ci_checks_readout_top = lock,design,bench,mutants
ci_checks_bank_slice = lock,design,bench,coverage
ci_checks_formatter = lock,design,bench,coverage

# Eight jobs took the top's mutant draw from 13 to 9 minutes. The
# partitions' runs take four, so that both fit beside it.
ci_jobs_readout_top = 8
ci_jobs_bank_slice = 4
ci_jobs_formatter = 4

# C0's function checks, on the patched sources of build/c0 (make c0). Its
# top takes seven jobs, so that its draw and A0's fill the 15 cores together.
ci_checks_readout_top_c0 = lock,design,bench,mutants
ci_checks_bank_slice_c0 = lock,design,bench,coverage
ci_jobs_readout_top_c0 = 7
ci_jobs_bank_slice_c0 = 4

ci-bench-%:
	signoff run signoff/$*.toml --only $(ci_checks_$*) -j $(ci_jobs_$*) --out build/signoff/ci-$*

ci:
	python3 scripts/ci.py

# Whole sign-off from a clean checkout: every level to GDS, sign-off's run
# at each level (the partitions first, since the top reads their runs),
# then the project's own checks of the finished levels
signoff_cores ?= 6

signoff-%:
	signoff run signoff/$*.toml -j $(signoff_cores)

# The release run: every check and the release bars, under which nothing
# may stand open. Each top's run takes seven jobs, so that A0's and B1's
# go side by side, and each partition's four, so that the three of them
# go beside the top's layout.
release_cores_readout_top = 7
release_cores_readout_top_b1 = 7
release_cores_bank_slice = 4
release_cores_bank_slice_b1 = 4
release_cores_formatter = 4
release_cores_formatter_b1 = 4

release-%:
	signoff run signoff/$*.toml --release -j $(or $(release_cores_$*),$(signoff_cores))

signoff:
	python3 scripts/ci.py signoff

help_lines += "signoff           every level to GDS, sign-off at each level and the project's own checks"

# The formatter's views alone, which both A0's and C0's tops read
help_lines += "views-formatter   LEF and Liberty views of the routed formatter"
views-formatter: build/formatter/views/formatter.lef $(foreach corner,slow fast typical,build/formatter/views/formatter_$(corner).lib)

.PHONY: views-formatter

.PHONY: signoff

.PHONY: model ci-model ci

# The README's small picture of the placed top
doc/images/readout_top_small.png: doc/images/readout_top.png
	magick $< -resize 480x $@

# ---- Layout report -------------------------------------------------------
# Each level's finished DEF is read with the kit's LEFs. Another DEF can be
# named on the command line, for example
#   make layout-report-readout_top layout_report_def_readout_top=build/readout_top/placed.def

layout_report_levels := bank_slice formatter readout_top
layout_report_kit := $(FLOW_HOME)/platforms/asap7/lef
layout_report_lefs := $(layout_report_kit)/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(layout_report_kit)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(layout_report_kit)/fakeram_256x128.lef $(layout_report_kit)/fakeram7_64x256.lef
layout_report_def_bank_slice ?= build/bank_slice/final/final.def
layout_report_def_formatter ?= build/formatter/final/final.def
layout_report_def_readout_top ?= build/readout_top/final/final.def
# Starting utilization is read on the database that enters global placement
layout_report_start_def_bank_slice ?= build/bank_slice/stages/3_2_place_iop.def
layout_report_start_def_formatter ?= build/formatter/stages/3_2_place_iop.def
layout_report_start_def_readout_top ?= build/readout_top/stages/3_2_place_iop.def
layout_report_views_readout_top := build/bank_slice/views/bank_slice.lef build/formatter/views/formatter.lef

help_lines += "layout-report-LEVEL  starting utilization, SLVT, utilization, channels, pin sides, layers and spares of the finished LEVEL"
help_lines += "layout-selftest   the layout report on its own passing and failing cases"

$(addprefix layout-report-,$(layout_report_levels)): layout-report-%:
	python3 scripts/layout_report.py check $* --def $(layout_report_def_$*) \
	  --start-def $(layout_report_start_def_$*) \
	  --lef $(layout_report_lefs) $(layout_report_views_$*) \
	  --floorplan flow/readout_top/floorplan.tcl --out build/layout_report/$*.txt

layout-selftest:
	python3 scripts/layout_report.py selftest --out build/layout_report/selftest

.PHONY: $(addprefix layout-report-,$(layout_report_levels)) layout-selftest
# ---- End of layout report ------------------------------------------------

# ---- Release 1.0's files -------------------------------------------------
# A0 must rebuild byte for byte as release 1.0 built it. The list holds
# the SHA-256 of every GDS, DEF, netlist, SPEF, database and view of both
# steppings as release 1.0 built them. B1 has been laid out again since,
# so only A0's entries are compared, and a missing or different file fails
# the check.
release_1_0_levels := bank_slice formatter readout_top b1/bank_slice b1/readout_top
release_1_0_files = $(foreach level,$(release_1_0_levels),\
  $(addprefix $(level)/final/final.,gds def v spef odb) $(level)/views/$(notdir $(level)).lef \
  $(foreach corner,slow fast typical,$(level)/views/$(notdir $(level))_$(corner).lib))

help_lines += "release-hashes    A0's files in build/ compared by SHA-256 with release 1.0's"

release_hashes ?= runs/release_1_0.sha256

release-hashes:
	@grep -v -e '^#' -e '  b1/' $(release_hashes) | (cd build && sha256sum --check --strict -) > build/release_1_0_check.txt 2>&1; \
	    status=$$?; grep -c ': OK$$' build/release_1_0_check.txt | sed 's/$$/ files equal to release 1.0/'; \
	    grep -v ': OK$$' build/release_1_0_check.txt; exit $$status

# Writes the list from the build at hand, as it was written from run 15's
release-hashes-write:
	@{ echo "# SHA-256 of release 1.0's GDS, DEF, netlists, parasitics, databases and hand-off views of A0 and B1,"; \
	   echo "# as run 15 built them, relative to build/. Written by 'make release-hashes-write' on that build."; \
	   cd build && sha256sum $(release_1_0_files); } > runs/release_1_0.sha256

.PHONY: release-hashes release-hashes-write
