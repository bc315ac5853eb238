# ----------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels and the release folder
# ----------------------------------------------------------------

# The sources build release 4.0, whose views go to release/. Earlier
# releases are rebuilt from their own commits (make old-releases), and
# their manifests and views stay in release/1.0 to release/3.1.
RELEASE          := release
HANDOFF          := $(BUILD)/handoff
HANDOFF_MANIFEST := $(RELEASE)/manifest.txt
HANDOFF_LOGS     := $(HANDOFF)/logs
SIGNOFF_RUNS     ?= $(BUILD)/signoff

# Sign-off runs of the release
SIGNOFF_TOP    := amarante_rct
SIGNOFF_LEVELS := rct_cx $(SIGNOFF_TOP)

.PHONY: handoff handoff-reports handoff-model-check handoff-compare release

# ================================================================
# Signed-off databases
# ================================================================

# The views are made from each level's last database, as the sign-off
# command judged it. Make never rebuilds these here: their sums are
# recorded instead, and a view is made again when a sum changes.
FINAL_DIR_rct_cx         := $(BUILD)/rct_cx
FINAL_STAGE_rct_cx       := 8_final
FINAL_DIR_amarante_rct   := $(BUILD)/amarante_rct
FINAL_STAGE_amarante_rct := 9_eco
final_odb = $(FINAL_DIR_$(1))/$(FINAL_STAGE_$(1)).odb

HANDOFF_INPUTS := $(foreach level,$(LEVELS),$(call final_odb,$(level)) $(FINAL_DIR_$(level))/final.gds) \
                  $(CX_LEF) $(CX_VIEWS)

# A GDS or partition view older than its database comes from an
# earlier layout, so the views would not agree with each other.
$(HANDOFF)/inputs.txt: FORCE
	@mkdir -p $(HANDOFF_LOGS)
	@for file in $(HANDOFF_INPUTS); do \
	    test -f $$file || { echo "handoff: no $$file; the views need the routed databases (make route)"; exit 1; }; \
	done
	@for pair in $(foreach level,$(LEVELS),$(FINAL_DIR_$(level))/final.gds:$(call final_odb,$(level))) \
	             $(foreach view,$(CX_LEF) $(CX_VIEWS),$(view):$(call final_odb,rct_cx)); do \
	    if [ "$${pair%%:*}" -ot "$${pair##*:}" ]; then \
	        echo "handoff: $${pair%%:*} is older than $${pair##*:}; make route brings them together"; exit 1; \
	    fi; \
	done
	@sha256sum $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:
.PHONY: FORCE

# Corners of the views, as the flow names them and as the files do
HANDOFF_CORNERS := slow fast
corner_tag       = $(if $(filter slow,$(1)),ss,ff)
HANDOFF_MODES   := func shift

# ================================================================
# GDS, netlists and parasitics (built, in the manifest)
# ================================================================

$(HANDOFF)/%.gds: $(HANDOFF)/inputs.txt scripts/handoff_gds.py
	$(KLAYOUT) -zz -r scripts/handoff_gds.py -rd in_gds=$(FINAL_DIR_$*)/final.gds -rd out=$@ \
	    > $(HANDOFF_LOGS)/$*.gds.log 2>&1

# One session a level writes both netlists and extracts once for
# both corners
define netlist_rule
$(HANDOFF)/$(1).v $(HANDOFF)/$(1).pg.v $(HANDOFF)/$(1).ss.spef $(HANDOFF)/$(1).ff.spef &: \
        $(HANDOFF)/inputs.txt scripts/handoff_netlist.tcl
	$$(call level_env,$(1)) HANDOFF_ODB=$(call final_odb,$(1)) HANDOFF_OUT=$(HANDOFF) \
	    $$(PNR_HANDOFF) scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/$(1).netlist.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(level))))

# ================================================================
# Constraints (committed)
# ================================================================

# sdc_rule LEVEL MODE CORNER
define sdc_rule
$(HANDOFF)/$(1).$(2).$(call corner_tag,$(3)).sdc: $(HANDOFF)/inputs.txt $(HANDOFF)/$(1).ss.spef \
        scripts/handoff_sdc.tcl $(call level_sdc,$(1)) constraints/derates.sdc
	$$(call level_env,$(1)) MODE=$(2) CORNER=$(3) HANDOFF_ODB=$(call final_odb,$(1)) \
	    HANDOFF_SPEF=$(HANDOFF)/$(1).ss.spef HANDOFF_SDC=$$@ \
	    $$(PNR_HANDOFF) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1).$(2).$(call corner_tag,$(3)).sdc.log 2>&1
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call sdc_rule,$(level),$(mode),$(corner))))))

HANDOFF_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                   $(HANDOFF)/$(level).$(mode).$(call corner_tag,$(corner)).sdc)))

# Each file read alone in a fresh session must give the slack that
# its head states
define sdc_check
	$(call level_env,$(1)) CORNER=$(3) HANDOFF_ODB=$(call final_odb,$(1)) HANDOFF_SPEF=$(HANDOFF)/$(1).ss.spef \
	    HANDOFF_SDC=$(HANDOFF)/$(1).$(2).$(call corner_tag,$(3)).sdc $(PNR_HANDOFF) scripts/handoff_sdc_check.tcl \
	    > $(HANDOFF_LOGS)/$(1).$(2).$(call corner_tag,$(3)).sdc_check.log 2>&1 || true
	@grep -E '^(PASS|FAIL)' $(HANDOFF_LOGS)/$(1).$(2).$(call corner_tag,$(3)).sdc_check.log \
	    || echo "FAIL  $(1).$(2).$(call corner_tag,$(3)).sdc: the check did not run"

endef

$(HANDOFF_LOGS)/sdc_check.txt: $(HANDOFF_SDC) scripts/handoff_sdc_check.tcl
	@rm -f $@
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call sdc_check,$(level),$(mode),$(corner)))))
	@cat $(HANDOFF_LOGS)/*.sdc_check.log | grep -E '^(PASS|FAIL)' > $@.new
	@if grep -q FAIL $@.new || [ $$(grep -c PASS $@.new) -ne $(words $(HANDOFF_SDC)) ]; then \
	    echo "FAIL  hand-off constraints: see $@.new"; exit 1; fi
	@mv $@.new $@

# ================================================================
# Abstracts and timing models (committed, rebuilt by sign-off)
# ================================================================

# One session a corner, from the functional constraints of that
# corner; the slow one also writes the abstract
define view_rule
$(HANDOFF)/$(1).$(call corner_tag,$(2)).lib $(if $(filter slow,$(2)),$(HANDOFF)/$(1).lef) &: \
        $(HANDOFF)/$(1).func.$(call corner_tag,$(2)).sdc scripts/handoff_views.tcl
	$$(call level_env,$(1)) CORNER=$(2) HANDOFF_ODB=$(call final_odb,$(1)) \
	    HANDOFF_SPEF=$(HANDOFF)/$(1).ss.spef HANDOFF_SDC=$(HANDOFF)/$(1).func.$(call corner_tag,$(2)).sdc \
	    HANDOFF_OUT=$(HANDOFF) $$(PNR_HANDOFF) scripts/handoff_views.tcl \
	    > $(HANDOFF_LOGS)/$(1).$(call corner_tag,$(2)).views.log 2>&1
	rm -f $(HANDOFF)/$(1).$(call corner_tag,$(2)).view.sdc
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_rule,$(level),$(corner)))))

HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level).lef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level).$(call corner_tag,$(corner)).lib))

# ================================================================
# Power intent and bumps (committed)
# ================================================================

# The UPF is read onto the final netlist, and the hand-off copy is
# written only when the reader found every element and the enable.
$(HANDOFF)/amarante_rct.upf: upf/amarante_rct.upf $(HANDOFF)/amarante_rct.v scripts/upf_read.tcl \
                             scripts/handoff_upf.tcl
	$(call level_env,amarante_rct) UPF_NETLIST=$(HANDOFF)/amarante_rct.v UPF_FILE=$< \
	    UPF_OUT=$(HANDOFF_LOGS)/amarante_rct.read.upf \
	    $(CHECK_UPF_READ) scripts/upf_read.tcl > $(HANDOFF_LOGS)/amarante_rct.upf.log 2>&1
	@if grep -E '$(CHECK_UPF_REFUSED)' $(HANDOFF_LOGS)/amarante_rct.upf.log; then exit 1; fi
	tclsh scripts/handoff_upf.tcl $< $(HANDOFF_LOGS)/amarante_rct.upf.log $@

# The bump map as the floorplan wrote it
$(HANDOFF)/amarante_rct.bumps: $(HANDOFF)/inputs.txt
	@mkdir -p $(@D)
	cp $(BUILD)/amarante_rct/amarante_rct.bumps $@

$(HANDOFF)/amarante_rct_bumps.png: $(HANDOFF)/inputs.txt $(HANDOFF)/amarante_rct.bumps scripts/handoff_floorplan.tcl \
                                   scripts/handoff_bumps.py
	HANDOFF_ODB=$(call final_odb,amarante_rct) HANDOFF_FLOORPLAN=$(HANDOFF_LOGS)/amarante_rct.floorplan.txt \
	    $(PNR_HANDOFF) scripts/handoff_floorplan.tcl > $(HANDOFF_LOGS)/amarante_rct.floorplan.log 2>&1
	$(KLAYOUT) -zz -r scripts/handoff_bumps.py -rd floorplan=$(HANDOFF_LOGS)/amarante_rct.floorplan.txt \
	    -rd bumps=$(HANDOFF)/amarante_rct.bumps -rd out=$@ > $(HANDOFF_LOGS)/amarante_rct.bumps.log 2>&1

# ================================================================
# Timing models against flat timing (committed table)
# ================================================================

# A few ports of each level, with their clocks: inputs to registers,
# register and SRAM outputs, and the ring
PROBES_rct_cx       := bank_rst clk bk2_addr[0] clk bk2_ctx_rdata[0] clk bk3_rvalid clk scan_out clk
PROBES_amarante_rct := rx_hdr_data[0] clk tx_in_valid clk ack_ready clk rpl_ready clk \
                       rx_hdr_ready clk ack_valid clk tx_out_data[0] clk rpl_data[0] clk \
                       ring_in_data[0] ring_clk ring_out_valid ring_clk

model_logs = $(foreach corner,$(HANDOFF_CORNERS),$(foreach context,flat model, \
                 $(HANDOFF_LOGS)/$(1).$(call corner_tag,$(corner)).$(context).arcs.log))

# model_arcs LEVEL CORNER CONTEXT, one recipe line each
define model_arcs
	$(call level_env,$(1)) CORNER=$(2) CONTEXT=$(3) HANDOFF=$(HANDOFF) PROBE_PORTS="$(PROBES_$(1))" \
	    $(PNR_HANDOFF) scripts/handoff_model_check.tcl > $(HANDOFF_LOGS)/$(1).$(call corner_tag,$(2)).$(3).arcs.log 2>&1

endef

$(HANDOFF)/model_check.rst: $(foreach level,$(LEVELS),$(HANDOFF)/$(level).v $(HANDOFF)/$(level).ss.spef \
                                $(HANDOFF)/$(level).ss.lib $(HANDOFF)/$(level).ff.lib) \
                            scripts/handoff_model_check.tcl scripts/handoff_model_table.tcl
	$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach context,flat model, \
	    $(call model_arcs,$(level),$(corner),$(context)))))
	tclsh scripts/handoff_model_table.tcl $@ \
	    $(foreach level,$(LEVELS),$(foreach log,$(call model_logs,$(level)),$(level):$(log)))

handoff-model-check: $(HANDOFF)/model_check.rst
	@cat $<

# ================================================================
# Manifest
# ================================================================

HANDOFF_BUILT     := $(foreach level,$(LEVELS),$(level).gds $(level).v $(level).pg.v \
                         $(level).ss.spef $(level).ff.spef)
HANDOFF_COMMITTED := $(notdir $(HANDOFF_SDC) $(HANDOFF_VIEWS)) amarante_rct.upf amarante_rct.bumps \
                     amarante_rct_bumps.png model_check.rst amarante_rct.spares.txt

# The top's spare cells for a later metal-only change, as the flow
# placed them after global placement
$(HANDOFF)/amarante_rct.spares.txt: $(HANDOFF)/inputs.txt $(BUILD)/amarante_rct/4_global_spares.txt
	{ printf '%s\n' "# ----------------------------------------------------------------" \
	      "# amarante_rct.spares.txt" "# Spare cells of the top, free for a metal-only change" \
	      "# ----------------------------------------------------------------" "" \
	      "# Generated by make handoff from $(BUILD)/amarante_rct/4_global_spares.txt," \
	      "# which flow/spares.tcl writes. Do not edit." ""; \
	  cat $(BUILD)/amarante_rct/4_global_spares.txt; } > $@

$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_BUILT) $(HANDOFF_COMMITTED)) scripts/handoff_manifest.sh
	sh scripts/handoff_manifest.sh $@ $(HANDOFF) $(HANDOFF_BUILT) $(HANDOFF_COMMITTED)

handoff: $(HANDOFF)/manifest.txt $(HANDOFF_LOGS)/sdc_check.txt
	@grep -v '^#' $(HANDOFF)/manifest.txt | grep .

# ================================================================
# Release folder
# ================================================================

# Sign-off excerpts of each level, from its last whole run
$(HANDOFF)/%.signoff.rst: $(SIGNOFF_RUNS)/%/report.json scripts/signoff_excerpt.py
	python3 scripts/signoff_excerpt.py $(SIGNOFF_RUNS)/$* $@

handoff-reports: $(foreach level,$(SIGNOFF_LEVELS),$(HANDOFF)/$(level).signoff.rst)

# The committed views, manifest and excerpts are copied into the
# release folder, which is then committed on its own
release: $(HANDOFF)/manifest.txt
	mkdir -p $(RELEASE)
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_COMMITTED)) $(HANDOFF)/manifest.txt $(RELEASE)/
	$(if $(wildcard $(HANDOFF)/*.signoff.rst),cp $(wildcard $(HANDOFF)/*.signoff.rst) $(RELEASE)/)

# Every sum of the build against the committed manifest
handoff-compare: $(HANDOFF)/manifest.txt
	@test -f $(HANDOFF_MANIFEST) || { echo "FAIL  hand-off: no $(HANDOFF_MANIFEST)"; exit 1; }
	@if diff <(grep -v '^#' $(HANDOFF_MANIFEST)) <(grep -v '^#' $(HANDOFF)/manifest.txt); then \
	    echo "PASS  hand-off: every sum equals $(HANDOFF_MANIFEST)"; \
	else \
	    echo "FAIL  hand-off: sums differ from $(HANDOFF_MANIFEST)"; exit 1; \
	fi

# ================================================================
# IR results (committed)
# ================================================================

# Drop tables and maps of every rail, read from the last power and IR
# runs of both levels in SIGNOFF_RUNS
IR_RAILS := amarante_rct_VDD amarante_rct_VDD_CX amarante_rct_VSS rct_cx_VDD_CX rct_cx_VSS
IR_MAPS  := $(foreach rail,$(IR_RAILS),$(RELEASE)/ir/$(rail).png)
IR_RUNS  := $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_RUNS)/$(level)/report.json)

$(IR_MAPS) &: $(IR_RUNS) scripts/ir_maps.py
	$(KLAYOUT) -zz -r scripts/ir_maps.py -rd runs=$(SIGNOFF_RUNS) -rd out=$(RELEASE)/ir \
	    -rd lefs="$(call macro_lefs,amarante_rct)" -rd top_run=$(SIGNOFF_TOP)

$(RELEASE)/ir_results.rst: $(IR_RUNS) $(IR_MAPS) scripts/ir_results.py
	python3 scripts/ir_results.py $(SIGNOFF_RUNS) $@ $(SIGNOFF_TOP)

.PHONY: ir-results
ir-results: $(RELEASE)/ir_results.rst
