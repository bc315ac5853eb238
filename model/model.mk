# ============================================================================
# model.mk   Build and run the Murphi protocol models
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_NAMES   := gbn_protocol ctx_pipeline
MODEL_THREADS := 4
MODEL_BINS    := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model

# ----------------------------------------------------------------------------
# Verifier generation and compile
# ----------------------------------------------------------------------------

$(MODEL_BINS): $(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) \
	  --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every run is repeated, and its log is kept in the build folder. A verifier
# exits non-zero on any error, an unreached cover included.
model: $(MODEL_BINS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: running $$name"; \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log || true; \
	  else \
	    status=1; \
	    echo "model: $$name FAILED, see $(MODEL_BUILD)/$$name.log"; \
	    grep -E -A2 "error trace for|violated|not hit" $(MODEL_BUILD)/$$name.log || true; \
	  fi; \
	done; \
	exit $$status
