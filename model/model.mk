# ============================================================================
# model.mk   Build and run the Murphi protocol models
# ============================================================================

MODEL_DIR      := model
MODEL_BUILD    := build/model
MODEL_NAMES    := gbn_protocol ctx_pipeline
MODEL_THREADS  := 4
MODEL_BINS     := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_VARIANTS := 1 2 3
VARIANT_BINS   := $(MODEL_VARIANTS:%=$(MODEL_BUILD)/gbn_protocol_variant%)
RUMUR          ?= rumur
MODEL_CC       ?= cc

.PHONY: model model-variants

# ----------------------------------------------------------------------------
# Verifier generation and compile
# ----------------------------------------------------------------------------

define build-verifier
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) \
	  --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread
endef

$(MODEL_BINS): $(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	$(build-verifier)

# A variant is the model with its Variant constant changed, never a copy
$(VARIANT_BINS:%=%.m): $(MODEL_BUILD)/gbn_protocol_variant%.m: $(MODEL_DIR)/gbn_protocol.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  Variant *:\) 0;/\1 $*;/' $< > $@
	grep -q '^  Variant *: $*;' $@

$(VARIANT_BINS): %: %.m
	$(build-verifier)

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

# Each variant breaks one rule of the checkpoint and must fail
model-variants: $(VARIANT_BINS)
	@status=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=gbn_protocol_variant$$variant; \
	  echo "model: running $$name"; \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    status=1; \
	    echo "model: $$name passed, but must fail"; \
	  else \
	    grep -E "Assertion failed|invariant .* failed|deadlock|not hit" $(MODEL_BUILD)/$$name.log || true; \
	    grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log || true; \
	  fi; \
	done; \
	exit $$status
