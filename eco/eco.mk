# FUNCTIONAL ECO
# A patch of rtl/ and tb/ put into the routed databases of a start build, one
# level at a time. The start build stays as it is; the patched sources, the
# new synthesis and the ECO'd layout of each level go to $(ECO_BUILD).
BUILD ?= build
THREADS ?= 4
TOOL_THREADS = $(THREADS)
LEVEL ?= fcle_port
ECO_PATCH ?=
ECO_START ?= $(BUILD)
ECO_BUILD ?= $(BUILD)/eco
ECO_PREFIX ?= eco
ECO_SOURCE = $(ECO_BUILD)/source
START = $(ECO_START)/$(LEVEL)
OUT = $(ECO_BUILD)/$(LEVEL)
STAMPS = $(OUT)/stamps

# Only the comparison's fault check runs without a patch.
ifneq ($(filter-out cones-fault unchanged unchanged-compare,$(or $(MAKECMDGOALS),source)),)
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

# The top's settings name the port's views in $(BUILD); the ECO reads the
# start build's for synthesis and the ECO'd port's for the layout.
START_PORT = $(ECO_START)/fcle_port
MACRO_LIB_FILES := $(subst $(BUILD)/fcle_port/,$(START_PORT)/,$(MACRO_LIB_FILES))

.PHONY: source synth patch layout unchanged unchanged-compare equivalence cones-fault

# PATCHED SOURCES
# The checkout's RTL and bench, copied and patched, and each level's design
# file for them. A file is rewritten only when its content changes, so that
# later stages see no new date.
# patch -f never asks, and never takes a hunk that is already applied for
# a reversed one.
SOURCE_FILES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.sv)) tb/bench.f tb/pending
SOURCE_STAMPS = $(ECO_BUILD)/stamps
source: $(ECO_SOURCE)/patched

$(SOURCE_STAMPS)/source: FORCE_INPUTS
	@python3 scripts/stage_inputs.py $@ --files $(ECO_PATCH) $(SOURCE_FILES) eco/design_file.py \
	  signoff/fcle_port.toml signoff/zinnia_fcle.toml designs/fcle_port.json design.json

$(ECO_SOURCE)/patched: $(SOURCE_STAMPS)/source
	@echo "eco: $(ECO_PATCH) on a copy of rtl/ and tb/ in $(ECO_SOURCE)"
	@targets=$$(sed -n 's,^diff --git a/\([^ ]*\) b/\([^ ]*\)$$,\1 \2,p' $(ECO_PATCH)); \
	  [ -n "$$targets" ] || { echo "eco: $(ECO_PATCH) is no 'git diff', or changes no file"; exit 1; }; \
	  outside=$$(printf '%s\n' $$targets | grep -v -E '^(rtl|tb)/' | sort -u); \
	  [ -z "$$outside" ] || { echo "eco: $(ECO_PATCH) changes files outside rtl/ and tb/:" $$outside; exit 1; }
	@rm -rf $(ECO_BUILD)/source.new
	@mkdir -p $(ECO_BUILD)/source.new $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_BUILD)/source.new/
	@patch -p1 -f -s -d $(ECO_BUILD)/source.new < $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1 \
	  || { cat $(ECO_BUILD)/patch.log; echo "eco: $(ECO_PATCH) does not apply to this checkout's rtl/ and tb/"; exit 1; }
	@rsync -rc --delete $(ECO_BUILD)/source.new/ $(ECO_SOURCE)/
	@rm -rf $(ECO_BUILD)/source.new
	@for level in fcle_port zinnia_fcle; do \
	  python3 eco/design_file.py --config signoff/$$level.toml --source $(ECO_SOURCE) --out $(ECO_BUILD)/$$level.json || exit 1; \
	done
	@touch $@

# SYNTHESIS
# The patched RTL through the same script and settings as the start build.
# The top reads the start build's port view here, as its own synthesis did.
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
# The changed registers and their cones, from the start build's netlist and
# the new one of the level.
PATCH_LEFS = $(CELL_LEFS) $(if $(filter zinnia_fcle,$(LEVEL)),$(SRAM_LEF) $(START_PORT)/fcle_port.lef)
patch: $(OUT)/cones.patch

$(STAMPS)/patch: $(OUT)/synth.v FORCE_INPUTS
	@python3 scripts/stage_inputs.py $@ --files eco/cones.py $(START)/synth.v $(OUT)/synth.v \
	  $(filter-out $(CELL_LEFS) $(SRAM_LEF),$(PATCH_LEFS)) \
	  --values 'PATCH_LEFS=$(PATCH_LEFS)' 'SS_LIBS=$(SS_LIBS)' 'ECO_PREFIX=$(ECO_PREFIX)'

$(OUT)/cones.patch: $(STAMPS)/patch
	@echo "eco: cone patch of $(LEVEL)"
	@mkdir -p $(OUT)/reports
	@python3 eco/cones.py --frozen $(START)/synth.v --new $(OUT)/synth.v --lef $(PATCH_LEFS) --liberty $(SS_LIBS) \
	  --prefix $(ECO_PREFIX) --patch $@ --report $(OUT)/reports/cones.txt > $(OUT)/cones.log 2>&1 || { tail -5 $(OUT)/cones.log; rm -f $@; exit 1; }
	@grep -E '^(changed inputs|cone cells)' $(OUT)/reports/cones.txt

# LAYOUT
# The level's ECO script on the start build's final database. The top reads
# the ECO'd port's views.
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
export ECO_START_DATABASE = $(START)/final.odb
export ECO_START_SPEF = $(START)/final.spef
export ECO_CONES = $(OUT)/cones.patch
export ECO_PREFIX
export ECO_SETUP_MARGIN = 0
export ECO_EDGE_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_CELL = HB2xp67_ASAP7_75t_R
export ECO_HOLD_MARGIN
# Spare cells of the start build, which the ECO neither sweeps nor wires to.
ECO_SPARE_CELLS ?= spare_*
export ECO_SPARE_CELLS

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

# UNCHANGED LEVEL
# A level that the ECO leaves as it is gets its DEF written by the router
# from the start build's final database, with nothing added. Its ECO
# configuration's [frozen] starts from that database.
unchanged: $(OUT)/final.def

$(OUT)/final.def: $(START)/final.odb eco/unchanged.tcl
	@echo "eco: $(LEVEL) unchanged, its DEF written from $(START)/final.odb"
	@mkdir -p $(OUT)
	@UNCHANGED_DATABASE=$(START)/final.odb UNCHANGED_DEF=$@.new $(LAYOUT) -log $(OUT)/unchanged.log eco/unchanged.tcl \
	  > /dev/null 2>&1 || { tail -5 $(OUT)/unchanged.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(OUT)/unchanged.log
	@mv $@.new $@

# The unchanged DEF's body against the start build's final DEF, comment
# lines aside. UNCHANGED_DEF names another DEF for the check's fault.
UNCHANGED_DEF ?= $(OUT)/final.def
unchanged-compare: $(UNCHANGED_DEF) $(START)/final.def
	@mkdir -p $(OUT)/reports
	@grep -v '^#' $(START)/final.def > $(OUT)/reports/start_body.def
	@grep -v '^#' $(UNCHANGED_DEF) > $(OUT)/reports/unchanged_body.def
	@diff $(OUT)/reports/start_body.def $(OUT)/reports/unchanged_body.def > $(OUT)/reports/unchanged_compare.txt; \
	  status=$$?; rm -f $(OUT)/reports/start_body.def $(OUT)/reports/unchanged_body.def; \
	  case $$status in \
	    0) echo "unchanged-compare: PASS $(UNCHANGED_DEF) equals $(START)/final.def but for comment lines" ;; \
	    1) echo "unchanged-compare: FAIL $(UNCHANGED_DEF) differs from $(START)/final.def," \
	         "lines changed: $$(grep -c '^>' $(OUT)/reports/unchanged_compare.txt)"; \
	       head -4 $(OUT)/reports/unchanged_compare.txt; exit 1 ;; \
	    *) echo "unchanged-compare: FAIL the comparison did not run"; exit 1 ;; \
	  esac

# EQUIVALENCE
# The ECO'd netlist, scan included, against the patched RTL with scan_en low.
equivalence: $(OUT)/final.v $(ECO_SOURCE)/patched
	@RTL_FILES="$(ECO_RTL_$(LEVEL)) $(addprefix $(ECO_SOURCE)/,$(EQUIVALENCE_MODELS))" LIB_FILES="$(SS_LIBS)" \
	STAGES_DIR=$(OUT)/stages BLACKBOXES="$(EQUIVALENCE_BOXES)" EQUIVALENCE_UNDEFINED="$(EQUIVALENCE_UNDEFINED)" \
	THREADS=$(THREADS) CLOCK_PORTS="$(CLOCK_PORTS)" SCAN_OUTPUTS="$(SCAN_OUTPUTS)" \
	$(call equivalence,$(OUT)/final.v)

# THE COMPARISON SEEN TO FAIL
# The level's own synthesized netlist against itself must give no changed
# register, and against a copy with one AND gate made an OR gate, at least one.
CONES_FAULT = $(ECO_BUILD)/cones_fault
OWN_NETLIST = $(BUILD)/$(LEVEL)/synth.v
FAULT_LEFS = $(CELL_LEFS) $(if $(filter zinnia_fcle,$(LEVEL)),$(SRAM_LEF) $(BUILD)/fcle_port/fcle_port.lef)
cones-fault: $(OWN_NETLIST)
	@mkdir -p $(CONES_FAULT)
	@python3 eco/cones.py --frozen $(OWN_NETLIST) --new $(OWN_NETLIST) --lef $(FAULT_LEFS) --liberty $(SS_LIBS) \
	  --patch $(CONES_FAULT)/same.patch --report $(CONES_FAULT)/same.txt > $(CONES_FAULT)/same.log 2>&1
	@grep -q '^changed inputs: 0$$' $(CONES_FAULT)/same.txt || { echo "cones-fault: changes found between equal netlists"; exit 1; }
	@sed '0,/^  AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $(OWN_NETLIST) > $(CONES_FAULT)/bad.v
	@! cmp -s $(OWN_NETLIST) $(CONES_FAULT)/bad.v || { echo "cones-fault: no AND gate to change"; exit 1; }
	@python3 eco/cones.py --frozen $(OWN_NETLIST) --new $(CONES_FAULT)/bad.v --lef $(FAULT_LEFS) --liberty $(SS_LIBS) \
	  --patch $(CONES_FAULT)/bad.patch --report $(CONES_FAULT)/bad.txt > $(CONES_FAULT)/bad.log 2>&1
	@! grep -q '^changed inputs: 0$$' $(CONES_FAULT)/bad.txt || { echo "cones-fault: the changed gate was not found"; exit 1; }
	@echo "cones-fault: equal netlists gave no change, and the changed gate gave $$(sed -n 's/^changed inputs: //p' $(CONES_FAULT)/bad.txt) changed inputs"
