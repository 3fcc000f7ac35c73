FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build

export THREADS := 6

# save_image runs without a display
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit
STAMP := flow/scripts/stamp.sh

# every stamp also covers the flow's own settings
FLOW_SETTINGS := flow/common.mk

# cell views
VTS := L R
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
export PLATFORM_RC := $(PLATFORM_DIR)/setRC.tcl
export PLATFORM_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

corner_libs = $(foreach vt,$(VTS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export LIB_SS := $(strip $(call corner_libs,SS))
export LIB_FF := $(strip $(call corner_libs,FF))

# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the flow and the RTL
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis
# ABC takes macro outputs to arrive with the clock, but the fakeram's clock-to-output is 240 ps at
# SS, and placement adds wire, so the target for the 943 ps clock is 600 ps.
export ABC_DELAY := 600
export ABC_DRIVER := BUFx4_ASAP7_75t_R
export ABC_LOAD := 3.898
export TIEHI := TIEHIx1_ASAP7_75t_R H
export TIELO := TIELOx1_ASAP7_75t_R L

# placement and taps
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R

design_files = $(shell jq -r '.files[]' designs/$(1).json)

.PHONY: FORCE
FORCE:

# clock tree
# LVT buffers keep the insertion delay down; the flops stay LVT and RVT
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# timing repair after the tree and on the routed database, in ps
export SETUP_MARGIN := 0
export HOLD_MARGIN := 10

# routing
export LAYER_ADJUSTMENT := 0.25

# finish
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export FILL_CELLS := $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the kit ships no layout of the fakeram macros
export EMPTY_CELLS := fakeram_.*
PYTHON := $(or $(PYTHON_EXE),python3)
