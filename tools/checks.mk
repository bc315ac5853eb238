# ----------------------------------------------------------------
# checks.mk
# Simulator, router and synthesis lines of the checks
# ----------------------------------------------------------------

CHECK_THREADS ?= 4

# ================================================================
# Four-state simulation
# ================================================================

# Compiles and runs at once; exits non-zero on $error or $fatal.
# $(1) top, $(2) argument files, $(3) plusargs
CHECK_SIM       = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                  --timescale 1ns/1ps $(foreach list,$(2),-f $(list)) --top $(1) $(3)

# Netlists run without the kit models' timing, from an unknown start
CHECK_SIM_GATES = $(call CHECK_SIM,$(1),$(2),-nospecify $(3))

# Macros and include folders of a bench
CHECK_DEFINES   = $(foreach name,$(1),+define+$(name))
CHECK_INCLUDES  = $(foreach folder,$(1),+incdir+$(folder))

# Kit cell models for the netlists
CHECK_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                     $(PLATFORM_DIR)/verilog/stdcell/empty.v

# ================================================================
# Power intent
# ================================================================

# One session of the router, script last
CHECK_UPF_READ  = laypnr -threads $(CHECK_THREADS) -no_splash -no_init -exit

# A UPF command that the reader refuses is only warned of; such lines,
# and script errors, fail the check.
CHECK_UPF_REFUSED := \[(WARNING|ERROR) UPF-|^Error

# ================================================================
# Synchronous resets as synthesis reads them
# ================================================================

# Reruns the query for the reset register list, at which synthesis
# failed. The reset check takes its list from the open synthesizer.
reset-flops-query: tools/reset_flops_query.tcl rtl/files.f
	@mkdir -p $(CHECKS)/reset_flops_query
	RTL_FILES="$$(cat rtl/files.f)" MACRO_LIBS="$(call macro_libs,amarante_rct)" \
	    $(SYNTH_TOOL) tools/reset_flops_query.tcl $(CHECKS)/reset_flops_query 2>&1 \
	    | tee $(CHECKS)/reset_flops_query/query.log
.PHONY: reset-flops-query
