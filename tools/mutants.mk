# ----------------------------------------------------------------
# mutants.mk
# Equivalence proofs of the mutants that survive the bench
# ----------------------------------------------------------------

MUTANTS      := $(BUILD)/mutants
MUTANT_CASES := tests/cases/mutants

.PHONY: mutant-proofs mutant-proofs-case

# ================================================================
# Units
# ================================================================

UNIT_rct_timers          := rtl/rct_fifo.sv rtl/rct_rf_128x64.sv rtl/rct_timers.sv
UNIT_rct_rx_check        := rtl/rct_fifo.sv rtl/rct_rx_check.sv
UNIT_MACROS_rct_timers   := $(LIB_DIR)/fakeregfile_128x64.lib
UNIT_MACROS_rct_rx_check :=

# $(1) mutant, $(2) unit, $(3) view patched into both sides
mutant_proof = RTL_FILES="$(UNIT_$(2))" MACRO_LIBS="$(UNIT_MACROS_$(2))" \
               sh tools/mutant_proof.sh $(1) $(2) $(MUTANT_CASES)/$(1).patch $(3)

# ================================================================
# Proofs
# ================================================================

# The timer macros ignore their address, data and mask pins while
# their write enable is low, which the view makes explicit, so the
# clear flag's load is proved on what the macros take in.
mutant-proofs:
	$(call mutant_proof,timer_expiry_bit4,rct_timers)
	$(call mutant_proof,header_fifo_full_push,rct_rx_check)
	$(call mutant_proof,timer_clear_load,rct_timers,$(MUTANT_CASES)/write_port_view.patch)

# The bit that the compare reads must be found unequal (exit 1)
mutant-proofs-case:
	@mkdir -p $(MUTANTS)
	@status=0; \
	$(call mutant_proof,timer_expiry_bit14,rct_timers) > $(MUTANTS)/timer_expiry_bit14.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'NOT-EQUIVALENT' $(MUTANTS)/timer_expiry_bit14.log; then \
	    echo "MISS  timer_expiry_bit14: exit $$status ($(MUTANTS)/timer_expiry_bit14.log)"; exit 1; \
	fi; \
	echo "CAUGHT timer_expiry_bit14: $$(grep -m1 'Found difference for PO' $(MUTANTS)/timer_expiry_bit14/eqcheck.log)"
