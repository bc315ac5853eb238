# ----------------------------------------------------------------
# tools.mk
# Tool names, versions and options for make
# ----------------------------------------------------------------

# Tools
SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
EQUIV_TOOL  := eqcheck
SIM_TOOL    := poppy
THREADS     ?= 8

# Synthesis: tools/synth.tcl LEVEL OUT_DIR
SYNTH       := $(SYNTH_TOOL) tools/synth.tcl

# Place and route: one session a stage, the stage script last
PNR         := $(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit

# Timing session on the same tool
STA         := $(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit

# Hand-off views, at a thread count of their own whatever THREADS is,
# so that every run writes the same files
PNR_HANDOFF := $(PNR_TOOL) -threads 4 -no_splash -no_init -exit

# Equivalence: tools/equiv.sh LEVEL NETLIST
EQUIV       := sh tools/equiv.sh

# Versions, for tools/README.rst and the run records
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(EQUIV_TOOL) --version
	@$(SIM_TOOL) --version
.PHONY: tool-versions
