# ----------------------------------------------------------------
# flow.mk
# Release 3.1 layout change and its own checks
# ----------------------------------------------------------------

ECO_TOP     := $(BUILD)/amarante_rct_eco
ECO_HANDOFF := $(BUILD)/handoff_3.1
ECO_RTL      = $(shell cat $(ECO_SRC)/rtl/files.f 2>/dev/null)
eco_env      = LEVEL=amarante_rct RTL_FILES="$(ECO_RTL)" BLACK_BOXES="$(BLACK_BOXES_amarante_rct)" \
               MACRO_LIBS="$(call macro_libs,amarante_rct) $(MACRO_VIEWS_amarante_rct)" \
               MACRO_LEFS="$(call macro_lefs,amarante_rct) $(MACRO_ABSTRACTS_amarante_rct)"

# ================================================================
# Synthesis of the patched copy
# ================================================================

# As release 3.0's top was synthesized. The sign-off's equivalence
# compares the changed layout with this netlist. The bench patches
# leave the netlist alone, so only the RTL and its patches count.
$(ECO_TOP)/synth.v: $(wildcard eco/*.rtl.patch) $(RTL_amarante_rct) $(call level_sdc,amarante_rct) tools/synth.tcl \
                    constraints/derates.sdc $(CX_LIB) | $(ECO_SRC)/applied.txt
	@mkdir -p $(@D)
	$(eco_env) $(SYNTH) amarante_rct $(@D) 2>&1 | tee $(@D)/1_synth.log
	@sh scripts/cell_count.sh $@ | tee $(@D)/cell_count.txt

# ================================================================
# Change on release 3.0's routed top
# ================================================================

# Spares rewired, touched nets rerouted on M2 to M7, no fill change.
# The stage fails when a target of the change is missed.
ECO_START := $(addprefix $(BUILD)/amarante_rct/,9_eco.odb 9_eco.spef 4_global_spares.txt)

$(ECO_TOP)/final.odb: $(ECO_START) eco/replay_wait.spares.tcl flow/spare_eco.tcl flow/late_stages.tcl \
                      flow/clock_sinks.tcl
	@mkdir -p $(@D)
	$(call level_env,amarante_rct) CORNERS="$(POST_TREE_CORNERS)" $(PNR) flow/spare_eco.tcl 2>&1 | tee $(@D)/eco.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb flow/gds_merge.py $(BUILD)/rct_cx/final.gds
	$(call gds_merge,amarante_rct,final.def)

eco: $(ECO_TOP)/synth.v $(ECO_TOP)/final.gds
	@cat $(ECO_TOP)/eco_summary.txt

.PHONY: eco

# ================================================================
# Clock check of the change
# ================================================================

# The stall registers are the spares that the stage's list marks
# used:refused_last and used:refused_before. Their arrival is judged against the port-register arrival
# that the change takes its leaves by.
ECO_SINKS         = $(shell awk '$$8 == "used:refused_last" || $$8 == "used:refused_before" { print $$1 }' $(ECO_TOP)/spares.txt 2>/dev/null)
ECO_PORT_ARRIVAL := $(shell sed -n 's/^set port_arrival *{\(.*\)}/\1/p' eco/replay_wait.spares.tcl)
eco_clock_check   = CHECK_NEW_SINKS="$(1)" CHECK_PORT_ARRIVAL="$(ECO_PORT_ARRIVAL)" $(call clock_check,$(2),$(3),$(4))

check-clock-eco: $(ECO_TOP)/final.odb scripts/clock_check.tcl
	@test -n "$(ECO_SINKS)" || { echo "FAIL  clock check: no stall registers in $(ECO_TOP)/spares.txt"; exit 1; }
	@status=0; \
	$(call eco_clock_check,$(ECO_SINKS),$(ECO_TOP)/final.odb,$(ECO_TOP)/final.spef,$(ECO_TOP)/final_clock_check.txt) \
	    > $(ECO_TOP)/final_clock_check.log 2>&1 || status=1; \
	grep -E '^(clk|ring_clk|PASS|FAIL|NOTE)' $(ECO_TOP)/final_clock_check.log; \
	exit $$status

# A stall register moved onto a clock gate's leaf, judged with its
# wires estimated, must fail the check
check-clock-eco-case: $(ECO_TOP)/final.odb tests/cases/stall_flop_gated.tcl scripts/clock_check.tcl
	@mkdir -p $(CASES)
	$(call level_env,amarante_rct) $(PNR) tests/cases/stall_flop_gated.tcl > $(CASES)/stall_flop_gated.build.log 2>&1
	sh scripts/expect_fail.sh stall_flop_gated "has a clock gate in its fan-in" \
	    env $(call eco_clock_check,$(ECO_SINKS),$(CASES)/stall_flop_gated.odb,,$(CASES)/stall_flop_gated.txt)

.PHONY: check-clock-eco check-clock-eco-case

# ================================================================
# Own checks on the change
# ================================================================

# The released netlists are those of release 3.1's hand-off, whose ID
# register reads revision 3. The floorplan check reads the stage's
# list, in which the used spares are marked, and holds the cells to the
# base's.
check-own-eco: $(ECO_TOP)/final.odb $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory check-own CHECKS=$(BUILD)/checks_eco TOP_NETLIST=$(ECO_TOP)/final.v \
	    RELEASED_TOP=$(ECO_HANDOFF)/amarante_rct.v RELEASED_CX=$(ECO_HANDOFF)/rct_cx.v \
	    CHECK_RTL_LIST=$(ECO_SRC)/rtl/files.f \
	    CHECK_MODEL_LIST="$(ECO_SRC)/rtl/models.f $(ECO_SRC)/rtl/cell_models.f" CHECK_REVISION=3
	$(MAKE) --no-print-directory check-timing-flat FLAT_TOP_DIR=$(ECO_TOP) FLAT_TOP_STAGE=final
	$(MAKE) --no-print-directory check-floorplan-eco
	sh scripts/check_slvt.sh $(BUILD)/rct_cx/final.v $(ECO_TOP)/final.v

# Each own check seen failing on its bad input again, the RTL cases on
# a patched copy of release 3.1's RTL and the netlist cases on its
# netlists, with the floorplan, spare and clock cases of the change
check-own-eco-cases: $(ECO_TOP)/final.odb $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory check-own-cases CHECKS=$(BUILD)/checks_eco TOP_NETLIST=$(ECO_TOP)/final.v \
	    RELEASED_TOP=$(ECO_HANDOFF)/amarante_rct.v RELEASED_CX=$(ECO_HANDOFF)/rct_cx.v \
	    CHECK_RTL_LIST=$(ECO_SRC)/rtl/files.f CHECK_RTL_DIR=$(ECO_SRC)/rtl \
	    CHECK_MODEL_LIST="$(ECO_SRC)/rtl/models.f $(ECO_SRC)/rtl/cell_models.f" CHECK_REVISION=3
	$(MAKE) --no-print-directory check-floorplan-eco-cases check-clock-eco-case

.PHONY: check-own-eco check-own-eco-cases

# ================================================================
# Picture of the change
# ================================================================

doc/images/amarante_rct_eco.png: $(ECO_TOP)/final.odb scripts/eco_picture.tcl
	$(call level_env,amarante_rct) PICTURE_DEF=$(ECO_TOP)/final.def PICTURE_SPARES=$(ECO_TOP)/spares.txt \
	    PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit scripts/eco_picture.tcl > $(ECO_TOP)/picture.log 2>&1

# The change's cells up close
doc/images/amarante_rct_eco_zoom.png: $(ECO_TOP)/final.odb scripts/eco_picture.tcl
	$(call level_env,amarante_rct) PICTURE_DEF=$(ECO_TOP)/final.def PICTURE_SPARES=$(ECO_TOP)/spares.txt \
	    PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.08 PICTURE_ZOOM=1 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit scripts/eco_picture.tcl > $(ECO_TOP)/picture_zoom.log 2>&1

eco-picture: doc/images/amarante_rct_eco.png doc/images/amarante_rct_eco_zoom.png
.PHONY: eco-picture
