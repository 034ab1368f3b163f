# ============================================================================
# Makefile
# Murphi models of the scoreboard, built and run with Rumur
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

MODEL_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT          := $(abspath $(MODEL_DIR)/..)
MODEL_BUILD   ?= $(ROOT)/build/murphi
MODEL_THREADS ?= 1
MODEL_TIMEOUT ?= 300

RUMUR         ?= rumur
CC            ?= cc
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off
CC_FLAGS      := -O2 -mcx16

MODELS        := scoreboard_messages scoreboard_pipeline

# Planted bugs that each model must catch, by PLANTED value
PLANTED_scoreboard_messages := 1 2 3 4 5
PLANTED_scoreboard_pipeline := 1 2 3 4 5

.PHONY: model model-planted model-all FORCE

# ----------------------------------------------------------------------------
# Correct models, each must pass
# ----------------------------------------------------------------------------

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m FORCE
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	$(CC) $(CC_FLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: running"
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -v "states explored\|liveness constraints proved" $(MODEL_BUILD)/$*.log | tail -6; \
	  if [ $$status -ne 0 ]; then echo "model $*: FAILED (exit $$status, log $(MODEL_BUILD)/$*.log)"; exit 1; fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $*: FAILED, no verdict"; exit 1; }
	@echo "model $*: passed"
	@touch $@

# ----------------------------------------------------------------------------
# Planted bugs, each must fail
# ----------------------------------------------------------------------------

PLANTED_RUNS := $(foreach m,$(MODELS),$(foreach p,$(PLANTED_$(m)),$(MODEL_BUILD)/planted/$(m)_$(p).caught))

model-planted: $(PLANTED_RUNS)

$(MODEL_BUILD)/planted/%.caught: $(MODELS:%=$(MODEL_DIR)/%.m) FORCE
	@mkdir -p $(MODEL_BUILD)/planted
	@name=$*; \
	  model=$${name%_*}; \
	  planted=$${name##*_}; \
	  sed "s/^  PLANTED : 0;/  PLANTED : $$planted;/" $(MODEL_DIR)/$$model.m > $(MODEL_BUILD)/planted/$*.m; \
	  grep -q "^  PLANTED : $$planted;" $(MODEL_BUILD)/planted/$*.m || { echo "planted $*: PLANTED constant not found"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/planted/$*.c $(MODEL_BUILD)/planted/$*.m
	$(CC) $(CC_FLAGS) -o $(MODEL_BUILD)/planted/$* $(MODEL_BUILD)/planted/$*.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/planted/$* > $(MODEL_BUILD)/planted/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q "error(s) found" $(MODEL_BUILD)/planted/$*.log; then \
	    echo "planted $*: NOT CAUGHT (exit $$status)"; exit 1; fi; \
	  echo "planted $*: caught, $$(grep -A2 'error trace for' $(MODEL_BUILD)/planted/$*.log | sed -n 3p | sed 's/^[[:space:]]*//')"
	@touch $@

model-all: model model-planted

FORCE:
