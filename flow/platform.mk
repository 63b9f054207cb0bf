# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(LIB_DIR)/fakeram_256x128.lib
TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# The slow corner (SS, 0.63 V, 100 C) in the three flavours. RVT comes first, so it sets the
# units and the flops. SLVT is read for the clock cells that the RTL instantiates.
VT_FLAVOURS = RVT LVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS = $(call corner_libs,SS)
TT_LIBS = $(call corner_libs,TT)
FF_LIBS = $(call corner_libs,FF)

# CELLS
# Flops map to DFFHQN, whose scan twin SDFH the floorplan stage swaps in. DFFHQx4 and the
# falling-edge flops have no twin, clock gates come only from the RTL, and SLVT is kept for
# the clock cells. The smallest sizes are left out to ease congestion.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* *_ASAP7_75t_SL
TAP_CELL = TAPCELL_ASAP7_75t_R
SITE = asap7sc7p5t
