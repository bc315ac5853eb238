# ----------------------------------------------------------------
# checks.mk
# Scan shift, reset, power-down and power intent checks
# ----------------------------------------------------------------

include tools/checks.mk

CHECKS      ?= $(BUILD)/checks
# The routed netlists by default, the top's after its hold ECO;
# CHECK_STAGE=5_place CHECK_TOP_STAGE=5_place takes the placed ones
CHECK_STAGE     ?= final
CHECK_TOP_STAGE ?= 9_eco
TOP_NETLIST ?= $(BUILD)/amarante_rct/$(CHECK_TOP_STAGE).v
CX_NETLIST  := $(BUILD)/rct_cx/$(CHECK_STAGE).v
TOP_CHAINS  := $(BUILD)/amarante_rct/scan_chains.txt
CX_CHAINS   := $(BUILD)/rct_cx/scan_chains.txt
PLACED      := $(TOP_NETLIST) $(CX_NETLIST)

# The chain that enters the partition and leaves through its clamp
CX_INSTANCE := u_cx
CX_CHAIN    := 13

.PHONY: check-own check-scan-shift check-reset-x check-power-down check-power-down-netlist check-upf \
        check-power-up-cache check-power-up-cache-netlist check-ring-reset check-ring-reset-netlist \
        check-ring-frames check-ring-frames-netlist \
        check-own-cases check-scan-shift-case check-reset-x-case check-power-down-case \
        check-power-down-netlist-case check-upf-case check-power-up-cache-case check-ring-reset-case \
        check-ring-frames-case

check-own: check-scan-shift check-reset-x check-power-down check-power-down-netlist check-upf \
           check-power-up-cache check-power-up-cache-netlist check-ring-reset check-ring-reset-netlist \
           check-ring-frames check-ring-frames-netlist

check-own-cases: check-scan-shift-case check-reset-x-case check-power-down-case check-power-down-netlist-case \
                 check-upf-case check-power-up-cache-case check-ring-reset-case check-ring-frames-case

# ================================================================
# Helpers
# ================================================================

# $(1) case name, $(2) rule that must appear, $(3) recipe of the check.
# The check must fail on its bad input and name the rule that caught it.
define expect_failure
@mkdir -p $(CHECKS)/cases
@if ( $(3) ) > $(CHECKS)/cases/$(1).log 2>&1; then \
    echo "MISS  $(1): the check passed on a bad input ($(CHECKS)/cases/$(1).log)"; exit 1; \
fi; \
if ! grep -q -- '$(2)' $(CHECKS)/cases/$(1).log; then \
    echo "MISS  $(1): the check failed without '$(2)' ($(CHECKS)/cases/$(1).log)"; exit 1; \
fi; \
echo "CAUGHT $(1): $$(grep -m1 -- '$(2)' $(CHECKS)/cases/$(1).log)"
endef

# $(1) folder, $(2) patch: a copy of the sources with the patch applied,
# and file lists that point into it
define patched_copy
rm -rf $(1)
mkdir -p $(1)
cp -r rtl upf $(1)/
patch -s -d $(1) -p1 --no-backup-if-mismatch < $(2)
sed 's|^|$(1)/|' rtl/files.f > $(1)/files.f
cat rtl/models.f rtl/cell_models.f | sed 's|^|$(1)/|' > $(1)/models.f
endef

# ================================================================
# Scan shift on the placed netlists
# ================================================================

# $(1) run folder, $(2) top netlist. The walk of the netlists gives each
# chain's inversion and checks its length against the chain lists. The
# simulation then shifts a random pattern through all chains at once.
scan_shift = \
	mkdir -p $(1); \
	tclsh scripts/cell_aliases.tcl $(1)/cell_aliases.v $(2) $(CX_NETLIST) -- $(CHECK_CELL_MODELS); \
	printf '%s\n' $(1)/cell_aliases.v $(CHECK_CELL_MODELS) $$(cat rtl/models.f) $(2) $(CX_NETLIST) \
	    tests/scan_shift_tb.sv > $(1)/files.f; \
	status=0; \
	tclsh scripts/scan_trace.tcl $(2) $(TOP_CHAINS) $(CX_NETLIST) $(CX_CHAINS) $(CX_INSTANCE) $(CX_CHAIN) \
	    $(1)/chains.args $(CHECK_CELL_MODELS) | tee $(1)/chains.txt || status=1; \
	$(call CHECK_SIM_GATES,scan_shift_tb,$(1)/files.f $(1)/chains.args) > $(1)/simulation.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(1)/simulation.log || true; \
	grep -q '^SCAN SHIFT PASS' $(1)/simulation.log || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL  scan shift ($(1))"; exit 1; fi; \
	echo "PASS  scan shift: every chain at its length"

check-scan-shift: $(PLACED) scripts/scan_trace.tcl scripts/cell_aliases.tcl tests/scan_shift_tb.sv
	@$(call scan_shift,$(CHECKS)/scan_shift,$(TOP_NETLIST))

check-scan-shift-case: $(PLACED) tests/cases/scan_joined.tcl
	@mkdir -p $(CHECKS)/scan_joined
	tclsh tests/cases/scan_joined.tcl $(TOP_NETLIST) $(CHECKS)/scan_joined/5_place.v
	$(call expect_failure,scan_joined,FAIL  chain  5,$(call scan_shift,$(CHECKS)/scan_joined,$(CHECKS)/scan_joined/5_place.v))

# ================================================================
# Four-state reset
# ================================================================

# $(1) run folder, $(2) file lists. The synchronously reset registers
# of the RTL, as checks for the bench in reset_flops.svh: Yosys maps
# each register's reset to the reset input of its flip-flop, and the
# script keeps those whose reset comes from a reset synchronizer. The
# SRAM models, one module a file, stay black boxes.
reset_flops = \
	yosys -q -l $(1)/reset_flops.log -p "read_slang --no-implicit-memories \
	    $(foreach model,$(basename $(notdir $(shell cat rtl/models.f))),--blackboxed-module $(model)) \
	    $(foreach list,$(2),-f $(list)) --top amarante_rct; opt -nosdff -nodffe; opt_dff; write_json $(1)/rtl.json" \
	    && python3 scripts/reset_flops.py $(1)/rtl.json $(1)/reset_flops.svh

# $(1) run folder, $(2) RTL list, $(3) model list; once with the
# partition powered and once isolated
reset_x = \
	mkdir -p $(1); \
	status=0; \
	$(call reset_flops,$(1),$(2) $(3)) || { echo "FAIL  reset: no list of reset registers ($(1))"; exit 1; }; \
	for iso in 0 1; do \
	    $(call CHECK_SIM,reset_x_tb,$(2) $(3),$(call CHECK_INCLUDES,$(1)) tests/reset_x_tb.sv +cx_iso=$$iso) \
	        > $(1)/cx_iso_$$iso.log 2>&1 || status=1; \
	    grep -m1 '^ERROR' $(1)/cx_iso_$$iso.log || true; \
	    grep -E '^(RESET X|FATAL)' $(1)/cx_iso_$$iso.log || true; \
	    grep -q '^RESET X PASS' $(1)/cx_iso_$$iso.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL  reset ($(1))"; exit 1; fi; \
	echo "PASS  reset: no unknown control output or reset register"

# The RTL and the models of its macros and instantiated cells
CHECK_RTL_LIST   ?= rtl/files.f
CHECK_MODEL_LIST ?= rtl/models.f rtl/cell_models.f

# Revision byte that the ring benches expect in the ID register, as
# rtl/rct_regs.sv sets it
CHECK_REVISION ?= 3

check-reset-x: tests/reset_x_tb.sv scripts/reset_flops.py $(CHECK_RTL_LIST) $(CHECK_MODEL_LIST)
	@$(call reset_x,$(CHECKS)/reset_x,$(CHECK_RTL_LIST),$(CHECK_MODEL_LIST))

# A control output without its reset, and a gated register group whose
# gate lacks the reset term
check-reset-x-case: tests/cases/iso_ack_no_reset.patch tests/cases/window_gate_no_reset.patch tests/reset_x_tb.sv \
                    scripts/reset_flops.py
	$(call patched_copy,$(CHECKS)/iso_ack_no_reset,$<)
	$(call expect_failure,iso_ack_no_reset,RESET X FAIL,$(call reset_x,$(CHECKS)/iso_ack_no_reset,$(CHECKS)/iso_ack_no_reset/files.f,$(CHECKS)/iso_ack_no_reset/models.f))
	$(call patched_copy,$(CHECKS)/window_gate_no_reset,tests/cases/window_gate_no_reset.patch)
	$(call expect_failure,window_gate_no_reset,reset register u_regs\.[a-z_]*window is unknown,$(call reset_x,$(CHECKS)/window_gate_no_reset,$(CHECKS)/window_gate_no_reset/files.f,$(CHECKS)/window_gate_no_reset/models.f))

# ================================================================
# Power-down behind the clamps
# ================================================================

# $(1) run folder, $(2) RTL list, $(3) model list
power_down = \
	mkdir -p $(1); \
	status=0; \
	$(call CHECK_SIM,power_down_tb,$(2) $(3),tests/power_down_tb.sv) > $(1)/simulation.log 2>&1 || status=1; \
	grep -m1 '^ERROR' $(1)/simulation.log || true; \
	grep -E '^(powered|isolated|after reset|POWER DOWN|FATAL)' $(1)/simulation.log || true; \
	grep -q '^POWER DOWN PASS' $(1)/simulation.log || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL  power-down ($(1))"; exit 1; fi; \
	echo "PASS  power-down: no unknown beyond the clamps"

check-power-down: tests/power_down_tb.sv $(CHECK_RTL_LIST) $(CHECK_MODEL_LIST)
	@$(call power_down,$(CHECKS)/power_down,$(CHECK_RTL_LIST),$(CHECK_MODEL_LIST))

check-power-down-case: tests/cases/clamp_open.patch tests/power_down_tb.sv
	$(call patched_copy,$(CHECKS)/clamp_open,$<)
	$(call expect_failure,clamp_open,POWER DOWN FAIL,$(call power_down,$(CHECKS)/clamp_open,$(CHECKS)/clamp_open/files.f,$(CHECKS)/clamp_open/models.f))

# ================================================================
# Power-down on the released netlists
# ================================================================

RELEASED_TOP ?= $(BUILD)/handoff/amarante_rct.v
RELEASED_CX  ?= $(BUILD)/handoff/rct_cx.v

# $(1) run folder. The registers that the bench judges in place of the
# clamp nets, by their names in the netlist.
named_points = \
	clamp_enable=$$(grep -m1 -oE '\\u_cx_ctrl\.clamp_en\$$_[A-Z0-9_]+' $(RELEASED_TOP)); \
	operand=$$(grep -oE '\\u_update\.operand\[[0-9]+\]\$$_[A-Z0-9_]+' $(RELEASED_TOP) | sort -t[ -k2nr \
	    | sed 's/.*/dut.& .QN/' | paste -sd,); \
	if [ -z "$$clamp_enable" ] || [ -z "$$operand" ]; then \
	    echo "FAIL  power-down: no clamp enable or operand register in $(RELEASED_TOP)"; exit 1; \
	fi; \
	{ echo "\`define CLAMP_ENABLE dut.$$clamp_enable .QN"; \
	  echo "\`define BANK_OPERAND {$$operand}"; } > $(1)/named_points.svh

# $(1) run folder, $(2) macros of the bench besides NETLIST
power_down_netlist = \
	mkdir -p $(1); \
	$(call named_points,$(1)); \
	tclsh scripts/cell_aliases.tcl $(1)/cell_aliases.v $(RELEASED_TOP) $(RELEASED_CX) -- $(CHECK_CELL_MODELS); \
	printf '%s\n' $(1)/cell_aliases.v $(CHECK_CELL_MODELS) $$(cat rtl/models.f) $(RELEASED_TOP) $(RELEASED_CX) \
	    > $(1)/files.f; \
	status=0; \
	$(call CHECK_SIM_GATES,power_down_tb,$(1)/files.f, \
	    $(call CHECK_DEFINES,NETLIST $(2)) $(call CHECK_INCLUDES,$(1)) tests/power_down_tb.sv) \
	    > $(1)/simulation.log 2>&1 || status=1; \
	grep -m1 '^ERROR' $(1)/simulation.log || true; \
	grep -E '^(named points|powered|isolated|after reset|POWER DOWN|FATAL)' $(1)/simulation.log || true; \
	grep -q '^POWER DOWN PASS' $(1)/simulation.log || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL  power-down on the netlists ($(1))"; exit 1; fi; \
	echo "PASS  power-down on the netlists: no unknown beyond the clamps"

check-power-down-netlist: $(RELEASED_TOP) $(RELEASED_CX) tests/power_down_tb.sv scripts/cell_aliases.tcl rtl/models.f
	@$(call power_down_netlist,$(CHECKS)/power_down_netlist)

# The clamp enable register is forced back to its powered level once
# VDD_CX is off
check-power-down-netlist-case: $(RELEASED_TOP) $(RELEASED_CX) tests/power_down_tb.sv scripts/cell_aliases.tcl \
                               rtl/models.f
	$(call expect_failure,clamp_open_netlist,POWER DOWN FAIL,$(call power_down_netlist,$(CHECKS)/clamp_open_netlist,CLAMP_OPEN))

# ================================================================
# Closed connection after power-up, and the cache past its size
# ================================================================

# $(1) run folder, $(2) file lists, $(3) CHECK_SIM or CHECK_SIM_GATES,
# $(4) bench arguments
power_up_cache = \
	mkdir -p $(1); \
	status=0; \
	$(call $(3),power_up_cache_tb,$(2),$(4) tests/power_up_cache_tb.sv) > $(1)/simulation.log 2>&1 || status=1; \
	grep -m1 '^ERROR' $(1)/simulation.log || true; \
	grep -E '^(before isolation|isolated|powered up|closed after|72 connections|reopened|POWER UP CACHE|FATAL)' \
	    $(1)/simulation.log || true; \
	grep -q '^POWER UP CACHE PASS' $(1)/simulation.log || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL  power-up cache ($(1))"; exit 1; fi; \
	echo "PASS  power-up cache: connection 600 closed after power-up, the cache past 32 connections"

check-power-up-cache: tests/power_up_cache_tb.sv $(CHECK_RTL_LIST) $(CHECK_MODEL_LIST)
	@$(call power_up_cache,$(CHECKS)/power_up_cache,$(CHECK_RTL_LIST) $(CHECK_MODEL_LIST),CHECK_SIM)

check-power-up-cache-case: tests/cases/cache_flags_gated.patch tests/power_up_cache_tb.sv
	$(call patched_copy,$(CHECKS)/cache_flags_gated,$<)
	$(call expect_failure,cache_flags_gated,POWER UP CACHE FAIL,$(call power_up_cache,$(CHECKS)/cache_flags_gated,$(CHECKS)/cache_flags_gated/files.f $(CHECKS)/cache_flags_gated/models.f,CHECK_SIM))

# ================================================================
# Ring read across a clk reset
# ================================================================

# $(1) run folder, $(2) file lists, $(3) CHECK_SIM or CHECK_SIM_GATES,
# $(4) bench arguments
ring_reset = \
	mkdir -p $(1); \
	status=0; \
	$(call $(3),ring_reset_read_tb,$(2),$(4) $(call CHECK_DEFINES,RCT_REVISION=$(CHECK_REVISION)) tests/ring_reset_read_tb.sv) > $(1)/simulation.log 2>&1 || status=1; \
	grep -m1 '^ERROR' $(1)/simulation.log || true; \
	grep -E '^(trial|RING RESET|FATAL)' $(1)/simulation.log || true; \
	grep -q '^RING RESET PASS' $(1)/simulation.log || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL  ring reset ($(1))"; exit 1; fi; \
	echo "PASS  ring reset: no wrong value marked done"

check-ring-reset: tests/ring_reset_read_tb.sv $(CHECK_RTL_LIST) $(CHECK_MODEL_LIST)
	@$(call ring_reset,$(CHECKS)/ring_reset,$(CHECK_RTL_LIST) $(CHECK_MODEL_LIST),CHECK_SIM)

check-ring-reset-case: tests/cases/ring_response_gated.patch tests/ring_reset_read_tb.sv
	$(call patched_copy,$(CHECKS)/ring_response_gated,$<)
	$(call expect_failure,ring_response_gated,RING RESET FAIL,$(call ring_reset,$(CHECKS)/ring_response_gated,$(CHECKS)/ring_response_gated/files.f $(CHECKS)/ring_response_gated/models.f,CHECK_SIM))

# ================================================================
# Ring output with a response and forwarded frames
# ================================================================

# $(1) run folder, $(2) file lists, $(3) CHECK_SIM or CHECK_SIM_GATES
ring_frames = \
	mkdir -p $(1); \
	status=0; \
	$(call $(3),ring_frames_tb,$(2),$(call CHECK_DEFINES,RCT_REVISION=$(CHECK_REVISION)) tests/ring_frames_tb.sv) > $(1)/simulation.log 2>&1 || status=1; \
	grep -m1 '^ERROR' $(1)/simulation.log || true; \
	grep -E '^(RING FRAMES|FATAL)' $(1)/simulation.log || true; \
	grep -q '^RING FRAMES PASS' $(1)/simulation.log || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL  ring frames ($(1))"; exit 1; fi; \
	echo "PASS  ring frames: every frame whole and in order"

check-ring-frames: tests/ring_frames_tb.sv $(CHECK_RTL_LIST) $(CHECK_MODEL_LIST)
	@$(call ring_frames,$(CHECKS)/ring_frames,$(CHECK_RTL_LIST) $(CHECK_MODEL_LIST),CHECK_SIM)

check-ring-frames-case: tests/cases/ring_out_load_always.patch tests/ring_frames_tb.sv
	$(call patched_copy,$(CHECKS)/ring_out_load_always,$<)
	$(call expect_failure,ring_out_load_always,RING FRAMES FAIL,$(call ring_frames,$(CHECKS)/ring_out_load_always,$(CHECKS)/ring_out_load_always/files.f $(CHECKS)/ring_out_load_always/models.f,CHECK_SIM))

# ================================================================
# Directed tests on the released netlists
# ================================================================

# $(1) run folder: the file list of the released netlists. The models of
# the clock gate and tie cells in rtl/cell_models come after the kit's,
# and the simulator keeps the last of two modules of one name.
released_files = \
	mkdir -p $(1); \
	tclsh scripts/cell_aliases.tcl $(1)/cell_aliases.v $(RELEASED_TOP) $(RELEASED_CX) -- $(CHECK_CELL_MODELS); \
	printf '%s\n' $(1)/cell_aliases.v $(CHECK_CELL_MODELS) $$(cat rtl/cell_models.f rtl/models.f) \
	    $(RELEASED_TOP) $(RELEASED_CX) > $(1)/files.f

check-power-up-cache-netlist: $(RELEASED_TOP) $(RELEASED_CX) tests/power_up_cache_tb.sv scripts/cell_aliases.tcl \
                              rtl/models.f rtl/cell_models.f
	@$(call released_files,$(CHECKS)/power_up_cache_netlist); \
	$(call power_up_cache,$(CHECKS)/power_up_cache_netlist,$(CHECKS)/power_up_cache_netlist/files.f,CHECK_SIM_GATES, \
	    $(call CHECK_DEFINES,NETLIST))

# The bench waits for the clk side acknowledge, the register core_ack,
# which the netlist keeps by name
check-ring-reset-netlist: $(RELEASED_TOP) $(RELEASED_CX) tests/ring_reset_read_tb.sv scripts/cell_aliases.tcl \
                          rtl/models.f rtl/cell_models.f
	@$(call released_files,$(CHECKS)/ring_reset_netlist); \
	core_ack=$$(grep -m1 -oE '\\u_ring\.core_ack\$$_[A-Z0-9_]+' $(RELEASED_TOP)); \
	if [ -z "$$core_ack" ]; then echo "FAIL  ring reset on the netlists: no core_ack register in $(RELEASED_TOP)"; exit 1; fi; \
	echo "\`define CORE_ACK (!dut.$$core_ack .QN)" > $(CHECKS)/ring_reset_netlist/named_points.svh; \
	$(call ring_reset,$(CHECKS)/ring_reset_netlist,$(CHECKS)/ring_reset_netlist/files.f,CHECK_SIM_GATES, \
	    $(call CHECK_DEFINES,NETLIST) $(call CHECK_INCLUDES,$(CHECKS)/ring_reset_netlist))

check-ring-frames-netlist: $(RELEASED_TOP) $(RELEASED_CX) tests/ring_frames_tb.sv scripts/cell_aliases.tcl \
                           rtl/models.f rtl/cell_models.f
	@$(call released_files,$(CHECKS)/ring_frames_netlist); \
	$(call ring_frames,$(CHECKS)/ring_frames_netlist,$(CHECKS)/ring_frames_netlist/files.f,CHECK_SIM_GATES)

# ================================================================
# Power intent
# ================================================================

# $(1) run folder, $(2) UPF file; read onto the top's placed netlist
upf_read = \
	mkdir -p $(1); \
	status=0; \
	$(call level_env,amarante_rct) UPF_NETLIST=$(TOP_NETLIST) UPF_FILE=$(2) UPF_OUT=$(1)/amarante_rct.read.upf \
	    $(CHECK_UPF_READ) scripts/upf_read.tcl > $(1)/read.log 2>&1 || status=1; \
	grep -E '^(domain|isolation|UPF READ|FAIL)' $(1)/read.log || true; \
	if grep -E '$(CHECK_UPF_REFUSED)' $(1)/read.log; then status=1; fi; \
	grep -q '^UPF READ' $(1)/read.log || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL  power intent ($(1))"; exit 1; fi; \
	echo "PASS  power intent read"

check-upf: upf/amarante_rct.upf scripts/upf_read.tcl $(BUILD)/amarante_rct/5_place.odb $(CX_LEF)
	@$(call upf_read,$(CHECKS)/upf,upf/amarante_rct.upf)

check-upf-case: tests/cases/upf_missing_instance.patch $(BUILD)/amarante_rct/5_place.odb $(CX_LEF)
	$(call patched_copy,$(CHECKS)/upf_missing_instance,$<)
	$(call expect_failure,upf_missing_instance,no instance,$(call upf_read,$(CHECKS)/upf_missing_instance,$(CHECKS)/upf_missing_instance/upf/amarante_rct.upf))
