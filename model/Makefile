# Model checks of the slice read protocol and the credit pipeline
ROOT := $(abspath $(CURDIR)/..)
BUILD := $(ROOT)/build/model
MODELS := read_protocol credit_pipeline
THREADS := 4
TIME_LIMIT := 300

.PHONY: all selftest $(MODELS)
.SECONDARY:

all: $(MODELS)

# A run passes only when the checker exits cleanly and says so
$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -A2 "State Space Explored" $(BUILD)/$@.log | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  grep -A2 "error trace for\|liveness property" $(BUILD)/$@.log; \
	  echo "$@ failed (exit $$status), trace in $(BUILD)/$@.log"; exit 1; \
	fi

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

selftest:
	python3 test_readout_model.py
