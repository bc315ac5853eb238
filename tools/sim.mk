# ----------------------------------------------------------------
# sim.mk
# Simulator command lines for the testbench
# ----------------------------------------------------------------

SIM_THREADS    ?= 4

# Two-state build, as the sign-off bench check runs it
VERILATOR      ?= verilator
VERILATOR_OPTS := --binary --timing -j $(SIM_THREADS) -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
# $(1) top, $(2) file lists, $(3) bench files, $(4) build folder
VERILATOR_BUILD = $(VERILATOR) $(VERILATOR_OPTS) --top-module $(1) \
                  $(foreach list,$(2),-f $(list)) $(3) -Mdir $(4) -o V$(1)
# $(1) build folder, $(2) top: the executable that a run starts
VERILATOR_EXE   = $(1)/V$(2)
# Stops only at the end of a run, so every mismatch of a failing run is listed
VERILATOR_RUN_OPTS ?= +verilator+error+limit+100

# Four-state run of the same bench on the simulator, compiled and run at once
POPPY          ?= poppy
# $(1) top, $(2) file lists, $(3) bench files, $(4) plusargs
FOUR_STATE_RUN       = $(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps \
                  $(foreach list,$(2),-f $(list)) $(3) --top $(1) $(4)
