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
