# Readout engine build. Every result lands under build/.

.DEFAULT_GOAL := help

include tools/flow.mk
-include tools/layout.mk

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
ci_checks_bank_slice = lock,design,bench
ci_checks_formatter = lock,design,bench

ci-bench-%:
	signoff run signoff/$*.toml --only $(ci_checks_$*) -j 4 --out build/signoff/ci-$*

ci:
	python3 scripts/ci.py

.PHONY: model ci-model ci

# The README's small picture of the placed top
doc/images/readout_top_small.png: doc/images/readout_top.png
	magick $< -resize 480x $@
