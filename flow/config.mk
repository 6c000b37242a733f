# DESIGN
DESIGN       := rbt
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# The layout repeats exactly only at a fixed thread count; the recorded runs
# used 6.
THREADS      ?= 6

# SOURCES
# design.json lists the sources once it exists; otherwise the package goes first.
RTL_FILES ?= $(or $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),\
                  rtl/rbt_pkg.sv $(filter-out rtl/rbt_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC       ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SDC_HELPER_DIR ?= /opt/signoff

# LIBRARIES
# SS for synthesis and setup, FF for hold; TT only for the hand-off views.
LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR  := $(PLATFORM_DIR)/lef
VTS      := L R SL
vt_libs   = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz
CELL_LIBS      := $(foreach vt,$(VTS),$(call vt_libs,$(vt),SS))
FAST_CELL_LIBS := $(foreach vt,$(VTS),$(call vt_libs,$(vt),FF))
TYP_CELL_LIBS  := $(foreach vt,$(VTS),$(call vt_libs,$(vt),TT))
CELL_GDS       := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP      := $(PLATFORM_DIR)/KLayout/asap7.lyt
RC_RULES       := $(PLATFORM_DIR)/rcx_patterns.rules
MACROS     := fakeram_256x128 fakeram7_64x256 fakeram_256x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# CELLS
# Weak and tiny cells are barred as in the platform. Every flop must have a scan
# twin of the same polarity, so DFFHQx4 (Q only), the asynchronous flop and the
# latches stay out. Scan flops come in by the swap after the floorplan.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
SYNC_MODULES := rbt_reset_sync*

# GDS
# The fake memories ship no layout, so they stay empty cells in the GDS.
EMPTY_CELLS       := $(MACROS)
LAYOUT_VIEWER_RUN := klayout -b -zz
