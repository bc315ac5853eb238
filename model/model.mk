# ============================================================================
# model.mk   Build and run the Murphi protocol models
# ============================================================================

MODEL_DIR      := model
MODEL_BUILD    := build/model
MODEL_SOURCES  := gbn_protocol ctx_pipeline
MODEL_NAMES    := gbn_protocol gbn_protocol_timer_off ctx_pipeline ctx_pipeline_cache
MODEL_THREADS  := 4
MODEL_BINS     := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_VARIANTS := 1 2 3 4 5
VARIANT_NAMES  := $(MODEL_VARIANTS:%=gbn_protocol_variant%) ctx_pipeline_release30
VARIANT_BINS   := $(VARIANT_NAMES:%=$(MODEL_BUILD)/%)
RUMUR          ?= rumur
MODEL_CC       ?= cc
MODEL_DEADLOCK := stuck

# ----------------------------------------------------------------------------
# Checks derived from the message model
# ----------------------------------------------------------------------------

gbn_protocol_timer_off_SET := TimerOff=1
gbn_protocol_variant1_SET  := Variant=1
gbn_protocol_variant2_SET  := Variant=2
gbn_protocol_variant3_SET  := Variant=3
gbn_protocol_variant4_SET  := TimerOff=1 NakRule=0
gbn_protocol_variant5_SET  := TimerOff=2

GBN_DERIVED    := gbn_protocol_timer_off $(MODEL_VARIANTS:%=gbn_protocol_variant%)
TIMER_OFF_BINS := $(MODEL_BUILD)/gbn_protocol_timer_off \
                  $(MODEL_BUILD)/gbn_protocol_variant4 \
                  $(MODEL_BUILD)/gbn_protocol_variant5

# Without the timer a stalled connection is often left with no enabled rule.
# Deadlock detection is off there, so that the liveness property reports it.
$(TIMER_OFF_BINS): MODEL_DEADLOCK := off

# ----------------------------------------------------------------------------
# Checks derived from the pipeline model
# ----------------------------------------------------------------------------

# The model's own sizes are the replay check. The cache check is release
# 3.0's, without replay events, and release 3.0's replay rule must lose a NAK.
ctx_pipeline_cache_SET         := ConnectionCount=4 BankCount=2 EntryCount=3 \
                                  FencedBank=1 StallLimit=3 Isolation=1 \
                                  ReplayConnections=0
ctx_pipeline_release30_SET     := ReplayRule=0
ctx_pipeline_release30_MESSAGE := NAK lost with the output never stalled

CTX_DERIVED    := ctx_pipeline_cache ctx_pipeline_release30
DERIVED_MODELS := $(GBN_DERIVED) $(CTX_DERIVED)

# One thread, so that the breadth-first search reports a shortest trace
$(MODEL_BUILD)/ctx_pipeline_release30: MODEL_THREADS := 1

setting-name  = $(word 1,$(subst =, ,$1))
setting-value = $(word 2,$(subst =, ,$1))

.PHONY: model model-variants

# ----------------------------------------------------------------------------
# Verifier generation and compile
# ----------------------------------------------------------------------------

define build-verifier
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection $(MODEL_DEADLOCK) --threads $(MODEL_THREADS) \
	  --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread
endef

$(MODEL_SOURCES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	$(build-verifier)

# A derived check is the model with constants changed, never a copy
define derive-model
	mkdir -p $(MODEL_BUILD)
	sed $(foreach setting,$($*_SET),-e 's/^\(  $(call setting-name,$(setting)) *:\) [0-9]*;/\1 $(call setting-value,$(setting));/') $< > $@
	$(foreach setting,$($*_SET),grep -q '^  $(call setting-name,$(setting)) *: $(call setting-value,$(setting));' $@ &&) true
endef

$(GBN_DERIVED:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: $(MODEL_DIR)/gbn_protocol.m
	$(derive-model)

$(CTX_DERIVED:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: $(MODEL_DIR)/ctx_pipeline.m
	$(derive-model)

$(DERIVED_MODELS:%=$(MODEL_BUILD)/%): %: %.m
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

# Each variant breaks one rule or drops one limit of a check and must fail,
# with its own message where one is given
model-variants: $(VARIANT_BINS)
	@status=0; \
	for name in $(VARIANT_NAMES); do \
	  echo "model: running $$name"; \
	  case $$name in \
	    ctx_pipeline_release30) message='$(ctx_pipeline_release30_MESSAGE)' ;; \
	    *) message= ;; \
	  esac; \
	  if $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    status=1; \
	    echo "model: $$name passed, but must fail"; \
	  elif [ -n "$$message" ] && ! grep -q "$$message" $(MODEL_BUILD)/$$name.log; then \
	    status=1; \
	    echo "model: $$name failed without \"$$message\", see $(MODEL_BUILD)/$$name.log"; \
	  else \
	    grep -E "Assertion failed|invariant .* failed|deadlock|liveness property|not hit" $(MODEL_BUILD)/$$name.log || true; \
	    grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log || true; \
	  fi; \
	done; \
	exit $$status
