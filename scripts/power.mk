# Workload power by group, read from sign-off's runs into build/power

POWER_SIGNOFF ?= build/signoff
POWER_OUT ?= build/power
POWER_THREADS ?= 2

help_lines += "power-NAME        workload power by group of sign-off's run NAME (bank_slice, readout_top_c0, ...) into build/power/NAME.txt"
help_lines += "power-selftest    the power report on four bad inputs of tests/cases, each of which must fail"

.PHONY: power-selftest

# Configuration of a run. A hardened block counts with the run that the
# configuration's [[macro]] report names, else build/signoff/BLOCK, as in
# sign-off; POWER_PARTITIONS_NAME (CELL=RUN ...) can name others.
power_config = $(or $(POWER_CONFIG),$(firstword $(wildcard signoff/$(1).toml) signoff/$(1).limits.toml))

power_command = python3 scripts/power_groups.py --run $(or $(POWER_RUN),$(POWER_SIGNOFF)/$(1)) \
  --config $(call power_config,$(1)) --out $(POWER_OUT)/$(1).txt --threads $(POWER_THREADS) \
  $(foreach block,$(POWER_PARTITIONS_$(1)),--partition $(block))

power-%:
	@$(call power_command,$*)

# $(call power_must_fail,CASE,ARGUMENTS,MESSAGE): the report must fail on
# the case, and with its own message
POWER_SELFTEST := $(POWER_OUT)/selftest
define power_must_fail
	@if python3 scripts/power_groups.py --run $(POWER_SIGNOFF)/bank_slice --config signoff/bank_slice.toml \
	    --out $(POWER_SELFTEST)/$(1).txt $(2) > $(POWER_SELFTEST)/$(1).log 2>&1; then \
	  echo "power self-test: $(1) passed, but must fail"; exit 1; fi
	@grep -q "$(3)" $(POWER_SELFTEST)/$(1).log || \
	  { echo "power self-test: $(1) failed, but not with '$(3)':"; tail -n 3 $(POWER_SELFTEST)/$(1).log; exit 1; }
	@echo "power self-test: $(1): `grep -m1 'FAIL' $(POWER_SELFTEST)/$(1).log`"
endef

# The bad reports are read against the good run's table of the bank slice,
# so only that run starts a timer session
power-selftest: power-bank_slice
	@rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)
	$(call power_must_fail,truncated_report,--report tests/cases/power_truncated_report.json --table $(POWER_OUT)/bank_slice/instances.tsv,can't read sign-off report)
	$(call power_must_fail,low_total,--report tests/cases/power_low_total_report.json --table $(POWER_OUT)/bank_slice/instances.tsv,but sign-off's power_mw is 22.000 mW)
	$(call power_must_fail,truncated_table,--table tests/cases/power_truncated_table.tsv,ends without its END line)
	$(call power_must_fail,missing_report,--report tests/cases/power_no_such_report.json --table $(POWER_OUT)/bank_slice/instances.tsv,missing sign-off report)
	@echo "power self-test: PASS (4 bad inputs, each failed with its own message)"
