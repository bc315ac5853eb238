# ----------------------------------------------------------------
# eco.mk
# Release 1.1 source copy and its bench
# ----------------------------------------------------------------

# Release 1.0's RTL and bench stay as they are. The change of release
# 1.1 is a set of patches that make applies to a copy in build/eco/src,
# which is what the ECO's synthesis, bench and sign-off read.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(wildcard rtl/*.sv rtl/*.f rtl/sram_models/*.sv tb/*.sv tb/*.txt)

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_INPUTS) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	    echo "$$patch"; \
	done > $@.tmp
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/models.f
	mv $@.tmp $@

eco-source: $(ECO_SRC)/applied.txt

# Every run of the copy's runs.txt, as make bench does for release 1.0
bench-eco: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory bench TB_DIR=$(ECO)/tb TB_RUNS=$(ECO_SRC)/tb/runs.txt \
	    TB_LISTS="$(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/models.f" \
	    TB_FILES="$(ECO_SRC)/tb/rct_ref_model.sv $(ECO_SRC)/tb/amarante_rct_tb.sv"

# The release 1.1 test of a trimmed copy of e, on release 1.0's RTL,
# where it must fail for want of the NAK
ECO_ON_1_0 := $(ECO)/bench_on_1.0

bench-eco-on-1.0: eco/trimmed_nak.bench.patch
	rm -rf $(ECO_ON_1_0)
	mkdir -p $(ECO_ON_1_0)
	cp -r tb $(ECO_ON_1_0)/
	patch -d $(ECO_ON_1_0) -p1 --no-backup-if-mismatch --quiet < eco/trimmed_nak.bench.patch
	echo '+test=nak_latency,trimmed_nak,nak_burst' > $(ECO_ON_1_0)/runs.txt
	sh scripts/expect_fail.sh trimmed_nak_on_1.0 FAIL \
	    $(MAKE) --no-print-directory bench TB_DIR=$(ECO_ON_1_0)/build TB_RUNS=$(ECO_ON_1_0)/runs.txt \
	    TB_FILES="$(ECO_ON_1_0)/tb/rct_ref_model.sv $(ECO_ON_1_0)/tb/amarante_rct_tb.sv"
	grep -h "Assertion failed" $(ECO_ON_1_0)/build/*.log | sed "s/.*fail: //" | head -8

.PHONY: eco-source bench-eco bench-eco-on-1.0

# ================================================================
# ECO on release 1.0's routed top
# ================================================================

ECO_TOP       := $(BUILD)/amarante_rct_eco
ECO_RTL        = $(shell cat $(ECO_SRC)/rtl/files.f 2>/dev/null)
eco_env        = LEVEL=amarante_rct RTL_FILES="$(ECO_RTL)" BLACK_BOXES="$(BLACK_BOXES_amarante_rct)" \
                 MACRO_LIBS="$(call macro_libs,amarante_rct) $(MACRO_VIEWS_amarante_rct)" \
                 MACRO_LEFS="$(call macro_lefs,amarante_rct) $(MACRO_ABSTRACTS_amarante_rct)"

# Synthesis of the patched copy, as release 1.0's top was synthesized
# The bench patch leaves the netlist alone, so only the RTL and its
# patch count here.
$(ECO_TOP)/synth.v: eco/trimmed_nak.rtl.patch $(wildcard rtl/*.sv) $(call level_sdc,amarante_rct) tools/synth.tcl \
                    constraints/derates.sdc $(CX_LIB) | $(ECO_SRC)/applied.txt
	@mkdir -p $(@D)
	$(eco_env) $(SYNTH) amarante_rct $(@D) 2>&1 | tee $(@D)/1_synth.log
	@sh scripts/cell_count.sh $@ | tee $(@D)/cell_count.txt

# Changed cones against release 1.0's routed netlist, as a patch for
# the database. Each round proves the patched netlist against the
# synthesis; the endpoints that still differ join the next round.
ECO_ROUNDS := 1 2 3 4

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/synth.v $(BUILD)/amarante_rct/9_eco.odb scripts/eco_cones.py tools/eco_diff.sh
	rm -f $(@D)/points.txt $(@D)/patch.tcl
	touch $(@D)/points.txt
	for round in $(ECO_ROUNDS); do \
	    python3 scripts/eco_cones.py $(BUILD)/amarante_rct/9_eco.v $(ECO_TOP)/synth.v $(@D) $(@D)/points.txt \
	        $(SLOW_LIBS) $(call macro_libs,amarante_rct) $(CX_LIB) > $(@D)/eco_cones_$$round.log 2>&1 \
	        || { tail -5 $(@D)/eco_cones_$$round.log; exit 1; }; \
	    head -3 $(@D)/eco_cones_$$round.log; \
	    status=0; \
	    SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(call macro_libs,amarante_rct) $(CX_LIB)" CLOCKS="$(CLOCKS_amarante_rct)" \
	        $(ECO_DIFF) $(ECO_TOP)/synth.v $(@D)/patched.v $(@D)/points.txt || status=$$?; \
	    if [ $$status -eq 0 ]; then cp $(@D)/eco_cones_$$round.log $(@D)/eco_cones.log; exit 0; fi; \
	    if [ $$status -ne 1 ]; then exit 1; fi; \
	done; \
	echo "eco: the patch still differs after $(words $(ECO_ROUNDS)) rounds"; rm -f $@; exit 1

# The patch on the routed database, legalized, routed and filled
$(ECO_TOP)/final.odb: $(ECO_TOP)/patch.tcl flow/func_eco.tcl flow/late_stages.tcl
	$(call level_env,amarante_rct) CORNERS="$(POST_TREE_CORNERS)" $(PNR) flow/func_eco.tcl 2>&1 | tee $(@D)/eco.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb flow/gds_merge.py $(BUILD)/rct_cx/final.gds
	$(call gds_merge,amarante_rct,final.def)

eco: $(ECO_TOP)/final.gds
.PHONY: eco

# ================================================================
# Own checks on the ECO
# ================================================================

ECO_HANDOFF := $(BUILD)/handoff_1.1

check-own-eco: $(ECO_TOP)/final.odb $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory check-own CHECKS=$(BUILD)/checks_eco TOP_NETLIST=$(ECO_TOP)/final.v \
	    RELEASED_TOP=$(ECO_HANDOFF)/amarante_rct.v RELEASED_CX=$(ECO_HANDOFF)/rct_cx.v \
	    CHECK_RTL_LIST=$(ECO_SRC)/rtl/files.f CHECK_MODEL_LIST=$(ECO_SRC)/rtl/models.f
	$(MAKE) --no-print-directory check-timing-flat FLAT_TOP_DIR=$(ECO_TOP) FLAT_TOP_STAGE=final
	$(call level_env,amarante_rct) CHECK_ODB=$(ECO_TOP)/final.odb CHECK_OUT=$(ECO_TOP) \
	    $(STA) scripts/check_floorplan.tcl
	sh scripts/check_slvt.sh $(BUILD)/rct_cx/final.v $(ECO_TOP)/final.v

.PHONY: check-own-eco
