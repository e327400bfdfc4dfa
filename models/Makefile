MODELS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(MODELS_DIR)/../build/model)

RUMUR ?= rumur
CC ?= cc
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# the verifiers take no arguments, so every option is fixed at generation
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off
CFLAGS_MODEL := -std=c11 -O2 -mcx16

MODELS := port_protocol pair_scheduler

.PHONY: model clean-model
.DELETE_ON_ERROR:
.SECONDARY:

model: $(MODELS:%=$(BUILD_DIR)/%.pass)

$(BUILD_DIR):
	mkdir -p $@

$(BUILD_DIR)/%.c: $(MODELS_DIR)/%.m | $(BUILD_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD_DIR)/%.verifier: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# a run that passes the time limit fails like a counterexample
$(BUILD_DIR)/%.pass: $(BUILD_DIR)/%.verifier
	@echo "model: checking $*"
	@start=$$(date +%s); status=0; timeout $(MODEL_SECONDS) nice $< > $(BUILD_DIR)/$*.log 2>&1 || status=$$?; \
	echo "model: $* took $$(( $$(date +%s) - start )) s"; \
	grep -E "states, .* rules fired" $(BUILD_DIR)/$*.log | sed "s/^\s*/model: $* /"; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD_DIR)/$*.log; then \
	  grep -E "failed|violated|error" $(BUILD_DIR)/$*.log | head -5; \
	  echo "model: $* FAILED, trace in $(BUILD_DIR)/$*.log"; exit 1; fi; \
	echo "model: $* passed"; touch $@

clean-model:
	rm -rf $(BUILD_DIR)
