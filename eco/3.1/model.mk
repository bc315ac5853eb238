# ============================================================================
# model.mk   Release 3.1 pipeline model with the replay credit
# ============================================================================

ECO_MODEL_BUILD   := $(ECO)/model
ECO_MODEL_SOURCE  := $(ECO_SRC)/model/ctx_pipeline.m
ECO_MODEL_PASS    := ctx_pipeline ctx_pipeline_cache
ECO_MODEL_FAIL    := ctx_pipeline_release30
ECO_MODEL_LOSS    := NAK lost with the output never stalled
ECO_MODEL_NAMES   := $(ECO_MODEL_PASS) $(ECO_MODEL_FAIL)
ECO_MODEL_THREADS := 4
ECO_RUMUR         ?= rumur
ECO_MODEL_CC      ?= cc

# ----------------------------------------------------------------------------
# Checks derived from the patched pipeline model
# ----------------------------------------------------------------------------

# The patched model is the replay check. The cache check is release 3.0's
# check at its own sizes with no replay events, and the release 3.0 rule
# must lose a NAK.
ctx_pipeline_SET           :=
ctx_pipeline_cache_SET     := ConnectionCount=4 BankCount=2 EntryCount=3 \
                              FencedBank=1 StallLimit=3 Isolation=1 \
                              ReplayConnections=0
ctx_pipeline_release30_SET := ReplayRule=0

# One thread, so that the breadth-first search reports a shortest trace
$(ECO_MODEL_BUILD)/ctx_pipeline_release30: ECO_MODEL_THREADS := 1

eco-setting-name  = $(word 1,$(subst =, ,$1))
eco-setting-value = $(word 2,$(subst =, ,$1))

.PHONY: model-eco

# ----------------------------------------------------------------------------
# Verifier generation and compile
# ----------------------------------------------------------------------------

$(ECO_MODEL_NAMES:%=$(ECO_MODEL_BUILD)/%.m): $(ECO_MODEL_BUILD)/%.m: $(ECO_SRC)/applied.txt
	mkdir -p $(ECO_MODEL_BUILD)
	sed -e '' $(foreach setting,$($*_SET),-e 's/^\(  $(call eco-setting-name,$(setting)) *:\) [0-9]*;/\1 $(call eco-setting-value,$(setting));/') $(ECO_MODEL_SOURCE) > $@
	$(foreach setting,$($*_SET),grep -q '^  $(call eco-setting-name,$(setting)) *: $(call eco-setting-value,$(setting));' $@ &&) true

$(ECO_MODEL_NAMES:%=$(ECO_MODEL_BUILD)/%): %: %.m
	@command -v $(ECO_RUMUR) >/dev/null 2>&1 || \
	  { echo "model-eco: $(ECO_RUMUR) not found (Debian package rumur)"; exit 1; }
	$(ECO_RUMUR) --deadlock-detection stuck --threads $(ECO_MODEL_THREADS) \
	  --output $@.c $<
	$(ECO_MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

model-eco: $(ECO_MODEL_NAMES:%=$(ECO_MODEL_BUILD)/%)
	@status=0; \
	for name in $(ECO_MODEL_PASS); do \
	  echo "model-eco: running $$name"; \
	  if $(ECO_MODEL_BUILD)/$$name > $(ECO_MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -E "states, .* rules fired" $(ECO_MODEL_BUILD)/$$name.log || true; \
	  else \
	    status=1; \
	    echo "model-eco: $$name FAILED, see $(ECO_MODEL_BUILD)/$$name.log"; \
	    grep -E "failed|deadlock|not hit" $(ECO_MODEL_BUILD)/$$name.log || true; \
	  fi; \
	done; \
	for name in $(ECO_MODEL_FAIL); do \
	  echo "model-eco: running $$name"; \
	  if $(ECO_MODEL_BUILD)/$$name > $(ECO_MODEL_BUILD)/$$name.log 2>&1; then \
	    status=1; \
	    echo "model-eco: $$name passed, but must fail"; \
	  elif ! grep -q "$(ECO_MODEL_LOSS)" $(ECO_MODEL_BUILD)/$$name.log; then \
	    status=1; \
	    echo "model-eco: $$name failed without losing a NAK, see $(ECO_MODEL_BUILD)/$$name.log"; \
	  fi; \
	  grep -E "failed|deadlock|not hit" $(ECO_MODEL_BUILD)/$$name.log || true; \
	  grep -E "states, .* rules fired" $(ECO_MODEL_BUILD)/$$name.log || true; \
	done; \
	exit $$status
