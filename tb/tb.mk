# ----------------------------------------------------------------
# tb.mk
# Testbench build and runs
# ----------------------------------------------------------------

include tools/sim.mk

TB_TOP     := amarante_rct_tb
TB_FILES   := tb/rct_ref_model.sv tb/amarante_rct_tb.sv
TB_LISTS   := rtl/files.f rtl/models.f rtl/cell_models.f
TB_DIR     := build/tb
TB_OBJ     := $(TB_DIR)/obj
TB_EXE     := $(call VERILATOR_EXE,$(TB_OBJ),$(TB_TOP))
TB_PERIOD  := +period_ns=1.0
TB_RUNS    := tb/runs.txt

# Build
$(TB_EXE): $(TB_FILES) $(TB_LISTS) $(shell cat $(TB_LISTS) 2>/dev/null)
	@mkdir -p $(TB_OBJ)
	$(call VERILATOR_BUILD,$(TB_TOP),$(TB_LISTS),$(TB_FILES),$(TB_OBJ)) > $(TB_DIR)/build.log 2>&1 \
	    || { tail -40 $(TB_DIR)/build.log; exit 1; }

# Every run of tb/runs.txt, one log each. A run passes when its last line
# of its own is BENCH PASS; the simulator's closing statistics are skipped.
bench: $(TB_EXE)
	@fail=0; \
	while read -r args; do \
	    [ -z "$$args" ] && continue; \
	    name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	    log=$(TB_DIR)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(TB_EXE) $$args $(VERILATOR_RUN_OPTS) $(TB_PERIOD) > $$log 2>&1 || true; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v -e '^- ' -e '^-Info' $$log | tail -1 || true); \
	    figures=$$(grep '^FIGURE' $$log | tr '\n' ' ' || true); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then result=PASS; else result=FAIL; fail=1; fi; \
	    printf '%-28s %-5s %6.2f s  %s\n' "$$name" $$result $$seconds "$$figures"; \
	done < $(TB_RUNS); \
	exit $$fail

# One run on the four-state simulator: make bench-4state BENCH_RUN='+test=registers'
BENCH_RUN ?= +test=registers
bench-4state:
	$(call FOUR_STATE_RUN,$(TB_TOP),$(TB_LISTS),$(TB_FILES),$(BENCH_RUN) $(TB_PERIOD))

.PHONY: bench bench-4state
