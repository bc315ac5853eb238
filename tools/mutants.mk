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

UNIT_rct_timers           := rtl/rct_fifo.sv rtl/rct_rf_128x64.sv rtl/rct_timers.sv
UNIT_rct_rx_check         := rtl/rct_fifo.sv rtl/rct_rx_check.sv
UNIT_rct_ring_regs        := rtl/rct_pkg.sv rtl/rct_clock_gate.sv rtl/rct_sync.sv rtl/rct_fifo.sv \
                             rtl/rct_ring.sv rtl/rct_revision.sv rtl/rct_regs.sv \
                             $(MUTANT_CASES)/rct_ring_regs.sv
UNIT_MACROS_rct_timers    := $(LIB_DIR)/fakeregfile_128x64.lib
UNIT_MACROS_rct_rx_check  :=
UNIT_CLOCKS_rct_ring_regs := clk ring_clk
UNIT_HELD_rct_ring_regs   := scan_en

# The search that the synthesis stages guide found no register
# relation for the ring and register set within 900 s, and the plain
# search proves it in seconds, so that unit goes without them.
UNIT_HINTS_rct_ring_regs  := no

# $(1) mutant, $(2) unit, $(3) view patched into both sides
mutant_proof = RTL_FILES="$(UNIT_$(2))" MACRO_LIBS="$(UNIT_MACROS_$(2))" \
               CLOCKS="$(or $(UNIT_CLOCKS_$(2)),clk)" HELD="$(UNIT_HELD_$(2))" \
               STAGE_HINTS="$(or $(UNIT_HINTS_$(2)),yes)" \
               sh tools/mutant_proof.sh $(1) $(2) $(MUTANT_CASES)/$(1).patch $(3)

# ================================================================
# Proofs
# ================================================================

# The timer macros ignore their address, data and mask pins while
# their write enable is low, which the view makes explicit, so the
# clear flag's load is proved on what the macros take in. The ring
# reads the response valid only in its wait state, and the reset
# that sets the valid also takes the ring out of that state, so that
# mutant is proved with the ring attached.
mutant-proofs:
	$(call mutant_proof,timer_expiry_bit4,rct_timers)
	$(call mutant_proof,header_fifo_full_push,rct_rx_check)
	$(call mutant_proof,timer_clear_load,rct_timers,$(MUTANT_CASES)/write_port_view.patch)
	$(call mutant_proof,regs_reset_response,rct_ring_regs)

# $(1) mutant, $(2) unit
mutant_case = status=0; \
	$(call mutant_proof,$(1),$(2)) > $(MUTANTS)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'NOT-EQUIVALENT' $(MUTANTS)/$(1).log; then \
	    echo "MISS  $(1): exit $$status ($(MUTANTS)/$(1).log)"; exit 1; \
	fi; \
	echo "CAUGHT $(1): $$(grep -m1 'Found difference for PO' $(MUTANTS)/$(1)/eqcheck.log)"

# Bad mutants that a port shows must be found unequal (exit 1): the
# bit that the timer compare reads, and a response valid that stays
# high once the ring waits for it.
mutant-proofs-case:
	@mkdir -p $(MUTANTS)
	@$(call mutant_case,timer_expiry_bit14,rct_timers)
	@$(call mutant_case,regs_response_held,rct_ring_regs)
