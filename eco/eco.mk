# FUNCTIONAL ECO
# Release 1.1's routed databases with the patch given as ECO_PATCH, at one level.
# Release 1.1 itself is built by flow/flow.mk in $(BUILD)/LEVEL and stays
# as it is; the patched sources, the new synthesis and the ECO'd layout of
# each level are in $(ECO_BUILD).
BUILD ?= build
THREADS ?= 4
TOOL_THREADS = $(THREADS)
LEVEL ?= fcle_port
ECO_BUILD = $(BUILD)/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCH ?=
START = $(BUILD)/$(LEVEL)
OUT = $(ECO_BUILD)/$(LEVEL)
STAMPS = $(OUT)/stamps

# Only the comparison's fault check runs without a patch.
ifneq ($(filter-out cones-fault,$(or $(MAKECMDGOALS),source)),)
ifeq ($(strip $(ECO_PATCH)),)
$(error eco: no patch given; run with ECO_PATCH=FILE, a 'git diff' of rtl/ and tb/ against the start build's checkout)
endif
ifeq ($(wildcard $(ECO_PATCH)),)
$(error eco: the patch $(ECO_PATCH) does not exist)
endif
endif

FLOW_HOME ?= /opt/orfs/flow
include flow/platform.mk
include flow/$(LEVEL).mk
include tools/tools.mk

.PHONY: source synth layout final

# PATCHED SOURCES
# The checkout's RTL and bench, copied and patched. A file is rewritten
# only when its content changes, so that later stages see no new date.
SOURCE_FILES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.sv)) tb/bench.f tb/pending
source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: $(ECO_PATCH) $(SOURCE_FILES)
	@echo "eco: patched sources in $(ECO_SOURCE)"
	@rm -rf $(ECO_BUILD)/source.new
	@mkdir -p $(ECO_BUILD)/source.new $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_BUILD)/source.new/
	@patch -p1 -s -d $(ECO_BUILD)/source.new < $(ECO_PATCH) || { echo "eco: the patch does not apply"; exit 1; }
	@rsync -rc --delete $(ECO_BUILD)/source.new/ $(ECO_SOURCE)/
	@rm -rf $(ECO_BUILD)/source.new
	@touch $@

# SYNTHESIS
# The patched RTL through the same script and settings as release 1.1. The
# top reads release 1.1's port view here, as its own synthesis did.
ECO_RTL_COMMON = $(ECO_SOURCE)/rtl/common/fcle_pkg.sv \
  $(filter-out %/fcle_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv)))
ECO_RTL_fcle_port = $(ECO_RTL_COMMON) $(sort $(wildcard $(ECO_SOURCE)/rtl/port/*.sv))
ECO_RTL_zinnia_fcle = $(ECO_RTL_fcle_port) $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv))
synth: RTL_FILES = $(ECO_RTL_$(LEVEL))
synth: $(OUT)/synth.v

$(STAMPS)/synth: $(ECO_SOURCE)/patched FORCE_INPUTS
	@python3 scripts/stage_inputs.py $@ --scripts tools/synth.tcl --files $(ECO_RTL_$(LEVEL)) \
	  --values 'SYNTHESIZE=$(SYNTHESIZE)' 'TOOL_THREADS=$(TOOL_THREADS)' 'SYNTH_SDC=$(SYNTH_SDC)' 'BLACKBOXES=$(BLACKBOXES)' \
	  'MACRO_LIB_FILES=$(MACRO_LIB_FILES)' 'SS_LIBS=$(SS_LIBS)' 'DONT_USE=$(DONT_USE)'
FORCE_INPUTS:

$(OUT)/synth.v: RTL_FILES = $(ECO_RTL_$(LEVEL))
$(OUT)/synth.v: $(STAMPS)/synth
	$(synthesize)

# CONE PATCH
# The changed registers and their cones, from the frozen and the new
# netlist of the level.
PATCH_LEFS = $(CELL_LEFS) $(if $(filter zinnia_fcle,$(LEVEL)),$(SRAM_LEF) $(START)/../fcle_port/fcle_port.lef)
patch: $(OUT)/cones.patch

$(STAMPS)/patch: $(OUT)/synth.v FORCE_INPUTS
	@python3 scripts/stage_inputs.py $@ --files eco/cones.py $(START)/synth.v $(OUT)/synth.v $(filter-out /%,$(PATCH_LEFS)) \
	  --values 'PATCH_LEFS=$(PATCH_LEFS)' 'SS_LIBS=$(SS_LIBS)'

$(OUT)/cones.patch: $(STAMPS)/patch
	@echo "eco: cone patch of $(LEVEL)"
	@mkdir -p $(OUT)/reports
	@python3 eco/cones.py --frozen $(START)/synth.v --new $(OUT)/synth.v --lef $(PATCH_LEFS) --liberty $(SS_LIBS) \
	  --prefix eco --patch $@ --report $(OUT)/reports/cones.txt > $(OUT)/cones.log 2>&1 || { tail -5 $(OUT)/cones.log; rm -f $@; exit 1; }
	@grep -E '^(changed inputs|cone cells)' $(OUT)/reports/cones.txt

# LAYOUT
# The level's ECO script on release 1.1's final database. The top reads the
# ECO'd port's views. The floorplan is release 1.1's, and a link to it lets
# the measurements of the floorplan find it beside the ECO'd database.
ECO_VIEWS = $(if $(filter zinnia_fcle,$(LEVEL)),$(ECO_BUILD)/fcle_port/fcle_port.lef $(ECO_BUILD)/fcle_port/fcle_port_slow.lib $(ECO_BUILD)/fcle_port/fcle_port_fast.lib)
export DESIGN_NAME = $(LEVEL)
export RESULTS_DIR = $(OUT)
export REPORTS_DIR = $(OUT)/reports
export LIB_FILES = $(SS_LIBS)
export SDC_FILE = $(MAIN_SDC)
export SC_LEF = $(CELL_LEFS)
export SET_RC_TCL = $(RC_TCL)
export DONT_USE_CELLS = $(DONT_USE)
export TECH_LEF
export ADDITIONAL_LEFS := $(subst $(BUILD)/fcle_port/,$(ECO_BUILD)/fcle_port/,$(ADDITIONAL_LEFS))
export ADDITIONAL_LIBS := $(subst $(BUILD)/fcle_port/,$(ECO_BUILD)/fcle_port/,$(ADDITIONAL_LIBS))
export FAST_MACRO_LIBS := $(subst $(BUILD)/fcle_port/,$(ECO_BUILD)/fcle_port/,$(FAST_MACRO_LIBS))
export FAST_LIB_FILES MODE_SDCS FLOW_HOOKS HOLD_CELLS MIN_CLOCK_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS RC_RULES
export ECO_START = $(START)
export ECO_CONES = $(OUT)/cones.patch
export ECO_SETUP_MARGIN = 0
export ECO_EDGE_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_CELL = HB2xp67_ASAP7_75t_R
export ECO_HOLD_MARGIN

layout: $(OUT)/6_eco.odb

$(STAMPS)/layout: $(OUT)/cones.patch FORCE_INPUTS
	@python3 scripts/stage_inputs.py $@ --scripts eco/$(LEVEL).tcl eco/patch.tcl flow/common.tcl \
	  --optional-scripts $(FLOW_HOOKS)/route_options.tcl $(FLOW_HOOKS)/read_constraints.tcl \
	  --files $(OUT)/cones.patch $(START)/final.odb $(START)/final.spef $(ECO_VIEWS) $(MODE_SDCS)

$(OUT)/6_eco.odb: $(STAMPS)/layout
	@echo "eco: layout of $(LEVEL)"
	@$(LAYOUT) -log $(OUT)/eco.log eco/$(LEVEL).tcl > /dev/null 2>&1 || { tail -30 $(OUT)/eco.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(OUT)/eco.log
	@grep -E '^eco: ' $(OUT)/eco.log
	@ln -sf ../../$(LEVEL)/1_floorplan.odb $(OUT)/1_floorplan.odb

# EQUIVALENCE
# The ECO'd netlist, scan included, against the patched RTL with scan_en low.
equivalence: $(OUT)/final.v
	@RTL_FILES="$(ECO_RTL_$(LEVEL)) $(EQUIVALENCE_MODELS)" LIB_FILES="$(SS_LIBS)" STAGES_DIR=$(OUT)/stages \
	BLACKBOXES="$(EQUIVALENCE_BOXES)" EQUIVALENCE_UNDEFINED="$(EQUIVALENCE_UNDEFINED)" THREADS=$(THREADS) \
	CLOCK_PORTS="$(CLOCK_PORTS)" SCAN_OUTPUTS="$(SCAN_OUTPUTS)" \
	$(call equivalence,$(OUT)/final.v)

# THE COMPARISON SEEN TO FAIL
# The frozen port netlist against itself must give no changed register, and
# against a copy with one AND gate made an OR gate, at least one.
CONES_FAULT = $(ECO_BUILD)/cones_fault
cones-fault: $(START)/synth.v
	@mkdir -p $(CONES_FAULT)
	@python3 eco/cones.py --frozen $(START)/synth.v --new $(START)/synth.v --lef $(PATCH_LEFS) --liberty $(SS_LIBS) \
	  --patch $(CONES_FAULT)/same.patch --report $(CONES_FAULT)/same.txt > $(CONES_FAULT)/same.log 2>&1
	@grep -q '^changed inputs: 0$$' $(CONES_FAULT)/same.txt || { echo "cones-fault: changes found between equal netlists"; exit 1; }
	@sed '0,/^  AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $(START)/synth.v > $(CONES_FAULT)/bad.v
	@! cmp -s $(START)/synth.v $(CONES_FAULT)/bad.v || { echo "cones-fault: no AND gate to change"; exit 1; }
	@python3 eco/cones.py --frozen $(START)/synth.v --new $(CONES_FAULT)/bad.v --lef $(PATCH_LEFS) --liberty $(SS_LIBS) \
	  --patch $(CONES_FAULT)/bad.patch --report $(CONES_FAULT)/bad.txt > $(CONES_FAULT)/bad.log 2>&1
	@! grep -q '^changed inputs: 0$$' $(CONES_FAULT)/bad.txt || { echo "cones-fault: the changed gate was not found"; exit 1; }
	@echo "cones-fault: equal netlists gave no change, and the changed gate gave $$(sed -n 's/^changed inputs: //p' $(CONES_FAULT)/bad.txt) changed inputs"
