# ----------------------------------------------------------------
# bench.mk
# Release 3.1 testbench on the patched and the unpatched RTL
# ----------------------------------------------------------------

ECO_TB_FILES := $(ECO_SRC)/tb/rct_ref_model.sv $(ECO_SRC)/tb/amarante_rct_tb.sv
ECO_TB_LISTS := $(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/models.f $(ECO_SRC)/rtl/cell_models.f

# Every run of the copy's runs.txt, as make bench runs release 3.0's
bench-eco: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory bench TB_DIR=$(ECO)/tb TB_RUNS=$(ECO_SRC)/tb/runs.txt \
	    TB_LISTS="$(ECO_TB_LISTS)" TB_FILES="$(ECO_TB_FILES)"

# The patched bench on release 3.0's RTL. Each case below must fail there
# in a run of its own: the NAK cases because release 3.0 drops the NAK
# that finds no replay entry, registers because the ID reads 0x52435402.
ECO_ON_3_0      := $(ECO)/bench_on_3.0
ECO_FAIL_ON_3_0 := nak_burst nak_wait_burst nak_ready_late nak_refuse_once nak_run nak_model_trace registers

bench-eco-on-3.0: $(ECO_SRC)/applied.txt
	rm -rf $(ECO_ON_3_0)/runs
	mkdir -p $(ECO_ON_3_0)/runs
	$(MAKE) --no-print-directory $(call VERILATOR_EXE,$(ECO_ON_3_0)/obj,$(TB_TOP)) \
	    TB_DIR=$(ECO_ON_3_0) TB_FILES="$(ECO_TB_FILES)"
	for test in $(ECO_FAIL_ON_3_0); do \
	    echo "+test=$$test" > $(ECO_ON_3_0)/runs/$$test.txt; \
	    sh scripts/expect_fail.sh $${test}_on_3.0 FAIL \
	        $(MAKE) --no-print-directory bench TB_DIR=$(ECO_ON_3_0) TB_RUNS=$(ECO_ON_3_0)/runs/$$test.txt \
	        TB_FILES="$(ECO_TB_FILES)" || exit 1; \
	    awk '/Assertion failed/ && shown < 6 { sub(/.*fail: /, "    "); print; shown++ }' "$(ECO_ON_3_0)/test=$$test.log"; \
	done

.PHONY: bench-eco bench-eco-on-3.0
