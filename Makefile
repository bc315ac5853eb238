# ----------------------------------------------------------------
# Makefile
# Build, flow and checks of Amarante-RCT
# ----------------------------------------------------------------

-include model/model.mk
-include tb/tb.mk
include flow/platform.mk
include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       := build
LEVELS      := rct_cx amarante_rct

.PHONY: all synth place route ci-flow equiv early check-flow-gate check-floorplan check-slvt \
        check-timing-flat check-fail-cases check-lef-pins summary clean-flow
all: place
.DEFAULT_GOAL := all

# Every checkpoint stays, so a stage restarts from the one before
.SECONDARY:

# ================================================================
# Level settings
# ================================================================

# The partition enters the top as a black box with its own views,
# written from its routed database once that exists, else from its
# global placement (as in CI, which starts from an empty build).
CX_VIEW_STAGE ?= $(if $(wildcard $(BUILD)/rct_cx/8_final.odb),8_final,4_global)
CX_LEF        := $(BUILD)/rct_cx/rct_cx.lef
CX_LIB        := $(BUILD)/rct_cx/rct_cx.slow.lib
CX_VIEWS      := $(foreach corner,slow typical fast,$(BUILD)/rct_cx/rct_cx.$(corner).lib)

# Environment of one level's tool runs
MACRO_VIEWS_rct_cx       :=
MACRO_VIEWS_amarante_rct := $(CX_LIB)
MACRO_ABSTRACTS_rct_cx       :=
MACRO_ABSTRACTS_amarante_rct := $(CX_LEF)
BLACK_BOXES_rct_cx       :=
BLACK_BOXES_amarante_rct := rct_cx
level_env = LEVEL=$(1) RTL_FILES="$(RTL_$(1))" BLACK_BOXES="$(BLACK_BOXES_$(1))" \
            MACRO_LIBS="$(call macro_libs,$(1)) $(MACRO_VIEWS_$(1))" \
            MACRO_LEFS="$(call macro_lefs,$(1)) $(MACRO_ABSTRACTS_$(1))"

FLOW_COMMON = flow/settings.tcl flow/platform.mk constraints/derates.sdc
level_sdc   = constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/$(1).ports.sdc

# ================================================================
# Stages, one checkpoint each
# ================================================================

# Synthesis
$(BUILD)/rct_cx/synth.v: $(RTL_rct_cx) $(call level_sdc,rct_cx) tools/synth.tcl constraints/derates.sdc
	@mkdir -p $(@D)
	$(call level_env,rct_cx) $(SYNTH) rct_cx $(@D) 2>&1 | tee $(@D)/1_synth.log
	@sh scripts/cell_count.sh $@ | tee $(@D)/cell_count.txt

$(BUILD)/amarante_rct/synth.v: $(RTL_amarante_rct) $(call level_sdc,amarante_rct) tools/synth.tcl \
                               constraints/derates.sdc $(CX_LIB)
	@mkdir -p $(@D)
	$(call level_env,amarante_rct) $(SYNTH) amarante_rct $(@D) 2>&1 | tee $(@D)/1_synth.log
	@sh scripts/cell_count.sh $@ | tee $(@D)/cell_count.txt

# Floorplan: outline, macros, pins, taps, power grid
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl flow/%.tcl flow/%.macros.tcl \
                            flow/%.pins.tcl flow/%.pdn.tcl $(FLOW_COMMON)
	rm -f $(@D)/*.slack $(@D)/slack_summary.txt
	$(call level_env,$*) $(PNR) flow/floorplan.tcl 2>&1 | tee $(@D)/2_floorplan.log

$(BUILD)/amarante_rct/2_floorplan.odb: release/2.0/amarante_rct.lef

# Scan flop swap
$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_floorplan.odb flow/scan_swap.tcl
	$(call level_env,$*) $(PNR) flow/scan_swap.tcl 2>&1 | tee $(@D)/3_scan.log

# Global placement and chain stitching
$(BUILD)/%/4_global.odb: $(BUILD)/%/3_scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl
	$(call level_env,$*) $(PNR) flow/global_place.tcl 2>&1 | tee $(@D)/4_global.log

$(BUILD)/amarante_rct/4_global.odb: flow/amarante_rct.regions.tcl

# Repair and detailed placement
$(BUILD)/%/5_place.odb: $(BUILD)/%/4_global.odb flow/detail_place.tcl
	$(call level_env,$*) $(PNR) flow/detail_place.tcl 2>&1 | tee $(@D)/5_place.log

# Clock tree, SRAM clocks ahead of their registers, repair at both
# corners
POST_TREE_CORNERS := slow fast

$(BUILD)/%/6_cts.odb: $(BUILD)/%/5_place.odb flow/clock_tree.tcl flow/clock_sinks.tcl flow/late_stages.tcl
	$(call level_env,$*) CORNERS="$(POST_TREE_CORNERS)" $(PNR) flow/clock_tree.tcl 2>&1 | tee $(@D)/6_cts.log

$(BUILD)/amarante_rct/6_cts.odb: $(CX_VIEWS)

# Global route, repair on its wires, antennas, detailed route
$(BUILD)/%/7_route.odb: $(BUILD)/%/6_cts.odb flow/route.tcl flow/late_stages.tcl
	$(call level_env,$*) CORNERS="$(POST_TREE_CORNERS)" $(PNR) flow/route.tcl 2>&1 | tee $(@D)/7_route.log

# Fill, final DEF, netlist and parasitics
$(BUILD)/%/8_final.odb: $(BUILD)/%/7_route.odb flow/final.tcl flow/late_stages.tcl
	$(call level_env,$*) CORNERS="$(POST_TREE_CORNERS)" $(PNR) flow/final.tcl 2>&1 | tee $(@D)/8_final.log

# Hold ECO on the routed top: repair, reroute of the touched nets,
# fill, and its own DEF, netlist and parasitics
$(BUILD)/amarante_rct/9_eco.odb: $(BUILD)/amarante_rct/8_final.odb flow/eco.tcl flow/late_stages.tcl
	$(call level_env,amarante_rct) CORNERS="$(POST_TREE_CORNERS)" $(PNR) flow/eco.tcl 2>&1 | tee $(@D)/9_eco.log

# GDS: the last stage's DEF with the cells' layouts, merged by KLayout.
# The SRAMs have no layout and stay black boxes.
KLAYOUT       := klayout
KIT_GDS       := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_rct_cx       := $(KIT_GDS)
GDS_amarante_rct := $(KIT_GDS) $(BUILD)/rct_cx/final.gds

# gds_merge LEVEL DEF
gds_merge = $(KLAYOUT) -zz -r flow/gds_merge.py -rd in_def=$(@D)/$(2) -rd top=$(1) \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1)) $(MACRO_ABSTRACTS_$(1)))" \
	    -rd gds="$(abspath $(GDS_$(1)))" -rd empty='fake.*' -rd out=$@ 2>&1 | tee $(@D)/gds.log

$(BUILD)/%/final.gds: $(BUILD)/%/8_final.odb flow/gds_merge.py
	$(call gds_merge,$*,final.def)

$(BUILD)/amarante_rct/final.gds: $(BUILD)/amarante_rct/9_eco.odb flow/gds_merge.py $(BUILD)/rct_cx/final.gds
	$(call gds_merge,amarante_rct,9_eco.def)

# Partition views for the top, one session a corner
$(CX_LEF) $(CX_VIEWS) &: $(BUILD)/rct_cx/$(CX_VIEW_STAGE).odb flow/abstract.tcl constraints/rct_cx.ports.sdc
	for corner in slow typical fast; do \
	    $(call level_env,rct_cx) STAGE=$(CX_VIEW_STAGE) CORNER=$$corner $(PNR) flow/abstract.tcl \
	        > $(BUILD)/rct_cx/abstract.$$corner.log 2>&1 || exit 1; \
	done

# The top waits for the routed partition, so that its views come from
# the partition's final layout (CX_VIEW_STAGE is read anew).
route:
	$(MAKE) $(BUILD)/rct_cx/final.gds
	$(MAKE) $(BUILD)/rct_cx/rct_cx.lef
	$(MAKE) $(BUILD)/amarante_rct/final.gds
	@cat $(foreach level,$(LEVELS),$(BUILD)/$(level)/figures.txt)

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.odb)
	@cat $(foreach level,$(LEVELS),$(BUILD)/$(level)/slack_summary.txt)

# Cell counts and placed slack of both levels
summary:
	@for level in $(LEVELS); do \
	    echo "$$level"; cat $(BUILD)/$$level/cell_count.txt $(BUILD)/$$level/slack_summary.txt; \
	done

# ================================================================
# Checks
# ================================================================

# Clocks of each level, for the equivalence job
CLOCKS_rct_cx       := clk
CLOCKS_amarante_rct := clk ring_clk

# Netlist of the last CI stage against the RTL
$(BUILD)/%/equiv.pass: $(BUILD)/%/4_global.odb tools/equiv.sh
	$(call level_env,$*) CLOCKS="$(CLOCKS_$*)" $(EQUIV) $* $(@D)/4_global.v 2>&1 | tee $(@D)/equiv.log
	@touch $@

# Constraints, macros and supplies of the placed level
$(BUILD)/%/gate.pass: $(BUILD)/%/4_global.odb scripts/check_flow_gate.tcl $(call level_sdc,%)
	$(call level_env,$*) CHECK_ODB=$< CHECK_SDC=constraints/$*.func.sdc \
	    $(STA) scripts/check_flow_gate.tcl 2>&1 | tee $(@D)/gate.log
	@touch $@

# Early sign-off on the placed DEF
$(BUILD)/%/early.pass: $(BUILD)/%/4_global.odb signoff/%.toml
	signoff run signoff/$*.toml --early $(BUILD)/$*/4_global.def 2>&1 | tee $(@D)/early.log
	@touch $@

equiv:           $(foreach level,$(LEVELS),$(BUILD)/$(level)/equiv.pass)
early:           $(foreach level,$(LEVELS),$(BUILD)/$(level)/early.pass)
check-flow-gate: $(foreach level,$(LEVELS),$(BUILD)/$(level)/gate.pass)

# Floorplan, bump and scan rules; the top also reads the partition's
# figures and the bump map that its flow writes
floorplan_check = $(call level_env,$(1)) CHECK_ODB=$(BUILD)/$(1)/$(2).odb $(STA) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/rct_cx/5_place.odb $(BUILD)/amarante_rct/5_place.odb
	$(call floorplan_check,rct_cx,5_place)
	$(call floorplan_check,amarante_rct,5_place)

# Pins of each level's hand-off LEF against release 3.0's, whose
# footprint release 4.0 keeps. Both levels keep their outline and every
# pin in place, name, direction, layer and order.
LEF_PIN_RELEASE ?= release/3.0
LEF_PIN_VIEWS   ?= $(BUILD)/handoff
LEF_PIN_LEVELS  ?= $(LEVELS)
LEF_PIN_RULE_rct_cx       ?= places
LEF_PIN_RULE_amarante_rct ?= places
lef_pin_check = tclsh scripts/check_lef_pins.tcl $(LEF_PIN_RULE_$(1)) $(LEF_PIN_RELEASE)/$(1).lef $(2)/$(1).lef

check-lef-pins:
	@fail=0; $(foreach level,$(LEF_PIN_LEVELS),$(call lef_pin_check,$(level),$(LEF_PIN_VIEWS)) || fail=1;) exit $$fail

# Threshold flavours over both levels
check-slvt: $(BUILD)/rct_cx/4_global.odb $(BUILD)/amarante_rct/4_global.odb
	sh scripts/check_slvt.sh $(BUILD)/rct_cx/4_global.v $(BUILD)/amarante_rct/4_global.v

# Timing across both levels from their placed netlists and parasitics
FLAT_STAGE     ?= final
FLAT_TOP_STAGE ?= 9_eco
FLAT_TOP_DIR   ?= $(BUILD)/amarante_rct
check-timing-flat: $(BUILD)/rct_cx/8_final.odb $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb
	@fail=0; for mode in func shift; do for corner in slow fast; do \
	    $(call level_env,amarante_rct) STAGE=$(FLAT_STAGE) TOP_STAGE=$(FLAT_TOP_STAGE) TOP_DIR=$(FLAT_TOP_DIR) \
	        MODE=$$mode CORNER=$$corner \
	        $(STA) scripts/flat_timing.tcl > $(FLAT_TOP_DIR)/flat_timing_$${mode}_$${corner}.log 2>&1 || fail=1; \
	    grep -E '^(flat|PASS|FAIL|NOTE)' $(FLAT_TOP_DIR)/flat_timing_$${mode}_$${corner}.log; \
	done; done; exit $$fail

# The same layout once at 800 MHz, clk at 1,250 ps with the port
# delays of that period. The setup margins belong to 1 GHz, so this
# run judges no violation alone.
check-timing-800: $(BUILD)/rct_cx/8_final.odb $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb
	@fail=0; for corner in slow fast; do \
	    $(call level_env,amarante_rct) STAGE=$(FLAT_STAGE) TOP_STAGE=$(FLAT_TOP_STAGE) TOP_DIR=$(FLAT_TOP_DIR) \
	        MODE=func CORNER=$$corner FLAT_PERIOD=1250 \
	        $(STA) scripts/flat_timing.tcl > $(FLAT_TOP_DIR)/flat_timing_func_$${corner}_1250ps.log 2>&1 || fail=1; \
	    grep -E '^(flat|PASS|FAIL|NOTE)' $(FLAT_TOP_DIR)/flat_timing_func_$${corner}_1250ps.log; \
	done; exit $$fail

.PHONY: check-timing-800

# Each own check fails once on a bad input from tests/cases. The bump
# cases edit the top's own bump map, and the LEF cases release 2.0's
# abstracts; a pin moved along its edge in order must pass the top's
# rule and fail the partition's.
CASES    := $(BUILD)/cases
BUMP_MAP := $(BUILD)/amarante_rct/amarante_rct.bumps
check-fail-cases: $(BUILD)/rct_cx/5_place.odb $(BUILD)/amarante_rct/5_place.odb
	@mkdir -p $(CASES)
	$(call level_env,rct_cx) $(PNR) tests/cases/macro_turned.tcl > $(CASES)/macro_turned.build.log 2>&1
	$(call level_env,amarante_rct) $(PNR) tests/cases/cell_in_pll.tcl > $(CASES)/cell_in_pll.build.log 2>&1
	$(call level_env,amarante_rct) $(PNR) tests/cases/chain_joined.tcl > $(CASES)/chain_joined.build.log 2>&1
	$(call level_env,amarante_rct) $(PNR) tests/cases/spare_moved.tcl > $(CASES)/spare_moved.build.log 2>&1
	$(call level_env,amarante_rct) $(PNR) tests/cases/outline_wide.tcl > $(CASES)/outline_wide.build.log 2>&1
	tclsh tests/cases/bump_misplaced.tcl $(BUMP_MAP) $(CASES)/bump_switched_off.bumps switched_off
	tclsh tests/cases/bump_misplaced.tcl $(BUMP_MAP) $(CASES)/bump_over_pll.bumps over_pll
	tclsh tests/cases/lef_pin_edit.tcl $(LEF_PIN_RELEASE)/amarante_rct.lef $(CASES)/lef_pin_swapped.lef \
	    swap ring_clk 'ring_out_data[1]'
	tclsh tests/cases/lef_pin_edit.tcl $(LEF_PIN_RELEASE)/amarante_rct.lef $(CASES)/lef_pin_layer.lef layer rpl_valid M6
	tclsh tests/cases/lef_pin_edit.tcl $(LEF_PIN_RELEASE)/amarante_rct.lef $(CASES)/lef_pin_slid.lef slide ring_rst_n 1.0
	tclsh tests/cases/lef_pin_edit.tcl $(LEF_PIN_RELEASE)/rct_cx.lef $(CASES)/rct_cx_pin_slid.lef slide bank_rst 1.0
	sh scripts/expect_fail.sh macro_turned "not MY and R0" \
	    env $(call level_env,rct_cx) CHECK_ODB=$(CASES)/macro_turned.odb $(STA) scripts/check_floorplan.tcl
	sh scripts/expect_fail.sh cell_in_pll "in the PLL keep-out" \
	    env $(call level_env,amarante_rct) CHECK_ODB=$(CASES)/cell_in_pll.odb $(STA) scripts/check_floorplan.tcl
	sh scripts/expect_fail.sh chain_joined "more than 1000" \
	    env $(call level_env,amarante_rct) CHECK_ODB=$(CASES)/chain_joined.odb $(STA) scripts/check_floorplan.tcl
	sh scripts/expect_fail.sh spare_moved "spares resized, moved" \
	    env $(call level_env,amarante_rct) CHECK_ODB=$(CASES)/spare_moved.odb CHECK_OUT=$(CASES) \
	    $(STA) scripts/check_floorplan.tcl
	sh scripts/expect_fail.sh outline_wide "points off the target" \
	    env $(call level_env,amarante_rct) CHECK_ODB=$(CASES)/outline_wide.odb CHECK_OUT=$(CASES) \
	    $(STA) scripts/check_floorplan.tcl
	sh scripts/expect_fail.sh bump_switched_off "VDD_CX bumps not over the partition" \
	    env $(call level_env,amarante_rct) CHECK_ODB=$(BUILD)/amarante_rct/5_place.odb CHECK_OUT=$(CASES) \
	    CHECK_BUMPS=$(CASES)/bump_switched_off.bumps $(STA) scripts/check_floorplan.tcl
	sh scripts/expect_fail.sh bump_over_pll "bumps over the PLL keep-out" \
	    env $(call level_env,amarante_rct) CHECK_ODB=$(BUILD)/amarante_rct/5_place.odb CHECK_OUT=$(CASES) \
	    CHECK_BUMPS=$(CASES)/bump_over_pll.bumps $(STA) scripts/check_floorplan.tcl
	sh scripts/expect_fail.sh lef_pin_swapped "south edge out of order" \
	    tclsh scripts/check_lef_pins.tcl order $(LEF_PIN_RELEASE)/amarante_rct.lef $(CASES)/lef_pin_swapped.lef
	sh scripts/expect_fail.sh lef_pin_layer "rpl_valid on layers M6" \
	    tclsh scripts/check_lef_pins.tcl order $(LEF_PIN_RELEASE)/amarante_rct.lef $(CASES)/lef_pin_layer.lef
	tclsh scripts/check_lef_pins.tcl order $(LEF_PIN_RELEASE)/amarante_rct.lef $(CASES)/lef_pin_slid.lef
	sh scripts/expect_fail.sh lef_pin_slid_places "ring_rst_n shapes differ" \
	    tclsh scripts/check_lef_pins.tcl places $(LEF_PIN_RELEASE)/amarante_rct.lef $(CASES)/lef_pin_slid.lef
	sh scripts/expect_fail.sh rct_cx_pin_slid "bank_rst shapes differ" \
	    tclsh scripts/check_lef_pins.tcl places $(LEF_PIN_RELEASE)/rct_cx.lef $(CASES)/rct_cx_pin_slid.lef
	sh scripts/expect_fail.sh unmatched_port "match nothing" \
	    env $(call level_env,rct_cx) CHECK_ODB=$(BUILD)/rct_cx/4_global.odb CHECK_SDC=tests/cases/unmatched_port.sdc \
	    $(STA) scripts/check_flow_gate.tcl
	sh scripts/expect_fail.sh unconstrained_output "FAIL  rct_cx: unconstrained" \
	    env $(call level_env,rct_cx) CHECK_ODB=$(BUILD)/rct_cx/4_global.odb CHECK_SDC=tests/cases/unconstrained_output.sdc \
	    $(STA) scripts/check_flow_gate.tcl
	sh scripts/expect_fail.sh flat_timing_unplaced "no file" \
	    env $(call level_env,amarante_rct) STAGE=3_scan $(STA) scripts/flat_timing.tcl
	sh scripts/expect_fail.sh slvt_heavy "above 35%" sh scripts/check_slvt.sh tests/cases/slvt_heavy.v

# Each setup margin of the flat timing fails once on the routed layout,
# with constraints that take that margin alone below its figure and
# leave every slack positive. A shorter clk period can't separate them,
# since the worst register paths lose as much as the SRAM paths.
flat_case = $(call level_env,amarante_rct) STAGE=$(FLAT_STAGE) TOP_STAGE=$(FLAT_TOP_STAGE) TOP_DIR=$(FLAT_TOP_DIR) \
	    MODE=func CORNER=slow FLAT_SDC=tests/cases/$(1).sdc FLAT_REPORT=$(CASES)/$(1).txt \
	    $(STA) scripts/flat_timing.tcl

check-timing-flat-cases: $(BUILD)/rct_cx/8_final.odb $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb \
                         tests/cases/sram_access_slow.sdc tests/cases/replay_ready_late.sdc
	@mkdir -p $(CASES)
	sh scripts/expect_fail.sh sram_access_slow "FAIL  flat timing: setup from an SRAM" \
	    env $(call flat_case,sram_access_slow)
	sh scripts/expect_fail.sh replay_ready_late "below the margin of +20.0 ps" \
	    env $(call flat_case,replay_ready_late)
	@for name in sram_access_slow replay_ready_late; do \
	    test $$(grep -c '^FAIL' $(CASES)/$$name.log) -eq 1 || { echo "MISS  $$name: more than its margin failed"; exit 1; }; \
	done

.PHONY: check-timing-flat-cases

# Bench runs of design.json against the locked run list
check-runs:
	python3 scripts/check_runs.py design.json tb/runs.txt

# The run check fails on a run dropped from a copy of design.json, on a
# copy cut short and on a run list that is not there
check-runs-cases: design.json tb/runs.txt scripts/check_runs.py tests/cases/runs_edit.py
	@mkdir -p $(CASES)
	python3 tests/cases/runs_edit.py design.json $(CASES)/run_dropped.json drop '+test=clk_reset,ring_reset'
	python3 tests/cases/runs_edit.py design.json $(CASES)/design_cut.json cut
	sh scripts/expect_fail.sh run_dropped "misses run 7 of tb/runs.txt: +test=clk_reset,ring_reset" \
	    python3 scripts/check_runs.py $(CASES)/run_dropped.json tb/runs.txt
	sh scripts/expect_fail.sh design_cut "cannot read $(CASES)/design_cut.json" \
	    python3 scripts/check_runs.py $(CASES)/design_cut.json tb/runs.txt
	sh scripts/expect_fail.sh runs_missing "cannot read $(CASES)/no_runs.txt" \
	    python3 scripts/check_runs.py design.json $(CASES)/no_runs.txt

check-fail-cases: check-runs-cases

.PHONY: check-runs check-runs-cases

# Skew, insertion delay and arrival at the port registers, reported
# alone on the tree's database. The top's final one with its
# parasitics is judged against release 3.1's figures: clk skew at SS
# within clock_skew_limit (flow/settings.tcl), the port-register
# arrival of clk within 10 ps at SS and FF, and SRAM clocks clear of
# clock gates.
CLOCK_FINAL_STAGE ?= 9_eco
CLOCK_DIR         := $(BUILD)/amarante_rct
clock_check = $(call level_env,amarante_rct) CORNERS="slow fast" CHECK_ODB=$(1) CHECK_SPEF=$(2) CHECK_REPORT=$(3) \
	      $(STA) scripts/clock_check.tcl

check-clock: $(CLOCK_DIR)/6_cts.odb $(CLOCK_DIR)/$(CLOCK_FINAL_STAGE).odb
	@fail=0; \
	CHECK_REPORT_ONLY=1 $(call clock_check,$(CLOCK_DIR)/6_cts.odb,,$(CLOCK_DIR)/6_cts_clock_check.txt) \
	    > $(CLOCK_DIR)/6_cts_clock_check.log 2>&1 || fail=1; \
	$(call clock_check,$(CLOCK_DIR)/$(CLOCK_FINAL_STAGE).odb,$(CLOCK_DIR)/$(CLOCK_FINAL_STAGE).spef,$(CLOCK_DIR)/$(CLOCK_FINAL_STAGE)_clock_check.txt) \
	    > $(CLOCK_DIR)/$(CLOCK_FINAL_STAGE)_clock_check.log 2>&1 || fail=1; \
	grep -hE '^(clk|ring_clk|PASS|FAIL|NOTE)' $(CLOCK_DIR)/6_cts_clock_check.log $(CLOCK_DIR)/$(CLOCK_FINAL_STAGE)_clock_check.log; \
	exit $$fail

# Each failure of the clock check, seen once on a copy of the tree's
# database, judged with its wires estimated. The late leaf comes 60 ps
# after the latest register, so its skew exceeds the limit whatever the
# tree's own. The late port registers are judged against the unchanged
# tree's own port-register arrival, which their case writes, because
# estimated wires don't compare with release 3.1's final figures.
check-clock-cases: $(BUILD)/amarante_rct/6_cts.odb tests/cases/sram_clock_gated.tcl tests/cases/clock_leaf_late.tcl \
                   tests/cases/clock_port_late.tcl
	@mkdir -p $(CASES)
	$(call level_env,amarante_rct) $(PNR) tests/cases/sram_clock_gated.tcl > $(CASES)/sram_clock_gated.build.log 2>&1
	$(call level_env,amarante_rct) CORNERS="slow fast" $(PNR) tests/cases/clock_leaf_late.tcl \
	    > $(CASES)/clock_leaf_late.build.log 2>&1
	$(call level_env,amarante_rct) CORNERS="slow fast" $(PNR) tests/cases/clock_port_late.tcl \
	    > $(CASES)/clock_port_late.build.log 2>&1
	sh scripts/expect_fail.sh sram_clock_gated "has a clock gate in its fan-in" \
	    env $(call clock_check,$(CASES)/sram_clock_gated.odb,,$(CASES)/sram_clock_gated.txt)
	sh scripts/expect_fail.sh clock_leaf_late "clk skew at slow" \
	    env $(call clock_check,$(CASES)/clock_leaf_late.odb,,$(CASES)/clock_leaf_late.txt)
	sh scripts/expect_fail.sh clock_port_late "clk port registers at slow" \
	    env CHECK_PORT_REFERENCE="$$(cat $(CASES)/clock_port_late.reference)" \
	    $(call clock_check,$(CASES)/clock_port_late.odb,,$(CASES)/clock_port_late.txt)

.PHONY: check-clock check-clock-cases

# ================================================================
# CI: both levels through global placement, then the proofs
# ================================================================

ci-flow: $(BUILD)/rct_cx/4_global.odb $(BUILD)/amarante_rct/4_global.odb \
         $(BUILD)/rct_cx/gate.pass $(BUILD)/amarante_rct/gate.pass \
         $(BUILD)/rct_cx/equiv.pass $(BUILD)/amarante_rct/equiv.pass \
         $(BUILD)/rct_cx/early.pass $(BUILD)/amarante_rct/early.pass
	$(call floorplan_check,rct_cx,4_global)
	$(call floorplan_check,amarante_rct,4_global)
	sh scripts/check_slvt.sh $(BUILD)/rct_cx/4_global.v $(BUILD)/amarante_rct/4_global.v
	@cat $(BUILD)/rct_cx/slack_summary.txt $(BUILD)/amarante_rct/slack_summary.txt

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# ================================================================
# CI entry
# ================================================================

# Checks of the sign-off command's function group that CI runs
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

ci:
	SIGNOFF_FUNCTION=$(SIGNOFF_FUNCTION) sh scripts/ci.sh

.PHONY: ci

# ================================================================
# Layout pictures
# ================================================================

# Each picture gets a strip below it with its legend and a scale bar
# (scripts/picture_legend.py). Colours are those that the drawing
# scripts give, hexadecimal RGB.
DIE_WIDTH_amarante_rct := 234.09
DIE_WIDTH_rct_cx       := 96.12
legend_strip = $(KLAYOUT) -zz -r scripts/picture_legend.py -rd picture=$(1) -rd out=$@ -rd um_per_pixel=$(2) \
	       -rd scale_um=$(3) -rd legend="$(4)" > $(basename $(1)).legend.log 2>&1
LEGEND_PLACED  := a0a0a0:standard cells;ffffff:macros and the partition, framed
LEGEND_ROUTED  := 4060ff:M1;ff4040:M2;40d040:M3;ffc020:M4;d060ff:M5;40e0e0:M6;ff80c0:M7
LEGEND_GATES   := 00ff00:cache data;ffff00:cache tags;00ffff:transmit buffer;ff00ff:replay FIFO;ff0000:ACK output
LEGEND_GATES   += ;008000:arbiter;800080:register set;0000ff:clock gates;a0a0a0:other cells
LEGEND_CONGEST := a00000:macros and keep-out, no tracks;ffffff:share of the tracks, scale top right

doc/images/%_placed.png: $(BUILD)/%/5_place.odb scripts/layout_picture.tcl scripts/picture_legend.py
	$(call level_env,$*) PICTURE_DEF=$(BUILD)/$*/5_place.def PICTURE_PNG=$(abspath $(BUILD)/$*/placed.png) \
	    PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/layout_picture.tcl \
	    > $(BUILD)/$*/picture.log 2>&1
	$(call legend_strip,$(BUILD)/$*/placed.png,0.25,$(if $(filter rct_cx,$*),20,50),$(LEGEND_PLACED))

# Routed pictures from each level's GDS, signal layers only
doc/images/%_routed.png: $(BUILD)/%/final.gds scripts/gds_picture.py scripts/picture_legend.py
	$(KLAYOUT) -zz -r scripts/gds_picture.py -rd gds=$< -rd out=$(BUILD)/$*/routed.png -rd width=1000 \
	    > $(BUILD)/$*/picture_routed.log 2>&1
	$(call legend_strip,$(BUILD)/$*/routed.png,$(DIE_WIDTH_$*)e-3,$(if $(filter rct_cx,$*),20,50),$(LEGEND_ROUTED))

# Clock gates and their register groups on the top after the tree
doc/images/amarante_rct_gates.png: $(BUILD)/amarante_rct/6_cts.odb scripts/gates_picture.tcl scripts/picture_legend.py
	$(call level_env,amarante_rct) PICTURE_DEF=$(BUILD)/amarante_rct/6_cts.def \
	    PICTURE_PNG=$(abspath $(BUILD)/amarante_rct/gates.png) PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit scripts/gates_picture.tcl > $(BUILD)/amarante_rct/gates_picture.log 2>&1
	$(call legend_strip,$(BUILD)/amarante_rct/gates.png,0.25,50,$(LEGEND_GATES))

pictures: doc/images/rct_cx_placed.png doc/images/amarante_rct_placed.png doc/images/amarante_rct_gates.png \
          doc/images/rct_cx_routed.png doc/images/amarante_rct_routed.png
.PHONY: pictures

# Routing congestion of a level on its clock-tree database, with its
# own reserve. CONGESTION_STATE names the picture (before or after a
# floorplan change).
CONGESTION_STATE ?= after
doc/images/%_congestion_$(CONGESTION_STATE).png: $(BUILD)/%/6_cts.odb scripts/congestion_picture.tcl flow/%.tcl \
                                                 scripts/picture_legend.py
	$(call level_env,$*) PICTURE_DEF=$(BUILD)/$*/6_cts.def PICTURE_PNG=$(abspath $(BUILD)/$*/congestion.png) \
	    PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/congestion_picture.tcl \
	    > $(BUILD)/$*/congestion_picture.log 2>&1
	$(call legend_strip,$(BUILD)/$*/congestion.png,0.25,50,$(LEGEND_CONGEST))

congestion-picture: doc/images/amarante_rct_congestion_$(CONGESTION_STATE).png
.PHONY: congestion-picture
include scripts/checks.mk
include tools/mutants.mk
include scripts/handoff.mk

# ================================================================
# Sign-off: every level from the RTL to GDS, the command, own scripts
# ================================================================

# Extra options of both sign-off runs, such as --release for the
# release bars
SIGNOFF_FLAGS ?=

# Runs outside CI. The hand-off views come first, since the command
# compares the committed ones with them. Each level then gets one whole
# run of the command, the partition first, and the excerpts of its
# reports, the IR results and the project's own scripts follow.
signoff: route
	$(MAKE) handoff handoff-compare
	signoff run signoff/rct_cx.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rct_cx
	signoff run signoff/amarante_rct.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/amarante_rct
	$(MAKE) handoff-reports ir-results
	$(MAKE) check-timing-flat check-own check-floorplan check-slvt check-clock check-lef-pins

# ================================================================
# Earlier releases
# ================================================================

# Each earlier release is rebuilt and signed off from its release
# commit, checked out in a clone of its own, by that commit's own make
# signoff at the release bars. The clone gives the manifests their
# commit line. The commit's own limits, bench and manifest judge
# it. The commits of releases 1.1 and 3.1 build releases 1.0 and 3.0
# again as the bases of their changes. The manifests also stay in the
# release's folder under release/, and each manifest built there is
# compared with its committed copy.
OLD_RELEASES := $(BUILD)/old_releases

# Release commit, sign-off runs, then each manifest built there with
# the committed one that it must equal
OLD_RELEASE_1.0 := c885738 2 build/handoff/manifest.txt:release/1.0/manifest.txt
OLD_RELEASE_1.1 := fe2656f 3 build/handoff_1.1/manifest.txt:release/1.1/manifest.txt
OLD_RELEASE_2.0 := de08400 2 build/handoff/manifest.txt:release/2.0/manifest.txt
OLD_RELEASE_3.0 := f27e81c 2 build/handoff/manifest.txt:release/3.0/manifest.txt
OLD_RELEASE_3.1 := 3dce8b8 3 build/handoff/manifest.txt:release/3.0/manifest.txt \
                             build/handoff_3.1/manifest.txt:release/3.1/manifest.txt
OLD_RELEASE_NAMES := 1.0 1.1 2.0 3.0 3.1

# The release's make is called by another name than MAKE, so that
# make -n prints its sign-off run instead of starting it
OLD_RELEASE_MAKE := $(MAKE)

old_commit    = $(word 1,$(OLD_RELEASE_$(1)))
old_passes    = $(word 2,$(OLD_RELEASE_$(1)))
old_manifests = $(wordlist 3,$(words $(OLD_RELEASE_$(1))),$(OLD_RELEASE_$(1)))

define old_release
old-release-$(1):
	rm -rf $$(OLD_RELEASES)/$(1)
	mkdir -p $$(OLD_RELEASES)/$(1)
	git clone -q --no-checkout . $$(OLD_RELEASES)/$(1)/src
	git -C $$(OLD_RELEASES)/$(1)/src checkout -q $$(call old_commit,$(1))
	status=0; $$(OLD_RELEASE_MAKE) -C $$(OLD_RELEASES)/$(1)/src signoff SIGNOFF_FLAGS=--release > $$(OLD_RELEASES)/$(1)/signoff.log 2>&1 \
	    || status=$$$$?; echo "make signoff of release $(1) ended with status $$$$status" >> $$(OLD_RELEASES)/$(1)/signoff.log
	@grep -E '^SIGNOFF (PASS|FAIL|OPEN|ERROR)|^make signoff of release' $$(OLD_RELEASES)/$(1)/signoff.log
	@grep -q 'ended with status 0$$$$' $$(OLD_RELEASES)/$(1)/signoff.log \
	    || { echo "FAIL  release $(1): make signoff of $$(call old_commit,$(1)) failed"; exit 1; }
	@test $$$$(grep -c '^SIGNOFF PASS' $$(OLD_RELEASES)/$(1)/signoff.log) -eq $$(call old_passes,$(1)) \
	    || { echo "FAIL  release $(1): $$(call old_passes,$(1)) SIGNOFF PASS lines expected"; exit 1; }
	@fail=0; for pair in $$(call old_manifests,$(1)); do \
	    built=$$(OLD_RELEASES)/$(1)/src/$$$${pair%%:*}; committed=$$$${pair#*:}; \
	    if [ ! -f "$$$$built" ] || [ ! -f "$$$$committed" ]; then \
	        echo "FAIL  release $(1): no $$$$built or no $$$$committed"; fail=1; \
	    elif diff <(grep -v '^#' "$$$$committed") <(grep -v '^#' "$$$$built"); then \
	        echo "PASS  release $(1): every sum of $$$${pair%%:*} equals $$$$committed"; \
	    else \
	        echo "FAIL  release $(1): sums of $$$${pair%%:*} differ from $$$$committed"; fail=1; \
	    fi; \
	done; exit $$$$fail
endef

$(foreach release,$(OLD_RELEASE_NAMES),$(eval $(call old_release,$(release))))

old-releases: $(OLD_RELEASE_NAMES:%=old-release-%)

.PHONY: old-releases $(OLD_RELEASE_NAMES:%=old-release-%)
.PHONY: signoff
