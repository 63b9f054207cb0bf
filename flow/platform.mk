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

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in every mode.
FAST_LIB_FILES = $(FF_LIBS)

# CLOCK TREE
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CTS_CLUSTER_SIZE = 24
CTS_CLUSTER_DIAMETER = 30
SETUP_MARGIN = 10
HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R \
             HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# SPARE CELLS
# The plain flop has no scan twin in use, so no chain can take a spare.
SPARE_FLOP = DFFHQNx1_ASAP7_75t_R
SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R

# ROUTING
# Clock nets keep to M4 and above, away from the crowded lower layers.
MIN_CLOCK_LAYER = M4
ROUTING_ADJUSTMENT = 0.25
# Rows hold cells of all three flavours, and each gap takes fill of its
# neighbours' implant.
FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
             DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
           $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
