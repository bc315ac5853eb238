# ----------------------------------------------------------------
# checks.mk
# Simulator and router command lines of the project checks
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
