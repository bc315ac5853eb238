# ----------------------------------------------------------------
# platform.mk
# Kit files and level lists for the flow
# ----------------------------------------------------------------

# OpenROAD-flow-scripts as installed, where the environment names none
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Standard cells, three threshold flavours
VT_FLAVOURS  := LVT RVT SLVT
VT_TAGS      := L R SL
kit_libs = $(foreach vt,$(VT_FLAVOURS), \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS    := $(call kit_libs,SS)
FAST_LIBS    := $(call kit_libs,FF)
TYP_LIBS     := $(call kit_libs,TT)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# SRAM macros of each level (typical-only views)
MACROS_rct_cx       := fakeram_256x128 fakeram_256x64
MACROS_amarante_rct := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
macro_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)
macro_lefs = $(foreach m,$(MACROS_$(1)),$(LEF_DIR)/$(m).lef)

# RTL of each level, in the order of the file list; the partition
# is a black box at the top
RTL_rct_cx          := rtl/rct_sram_ctx.sv rtl/rct_sram_rpt.sv rtl/rct_bank.sv rtl/rct_cx.sv
RTL_amarante_rct     = $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),$(sort $(wildcard rtl/*.sv)))

export PLATFORM_DIR SLOW_LIBS FAST_LIBS TYP_LIBS TECH_LEF CELL_LEFS
