BUILD ?= build
THREADS ?= 4
TOOL_THREADS = $(THREADS)
LEVEL ?= fcle_port
OUT = $(BUILD)/$(LEVEL)
SETTINGS = flow/platform.mk flow/$(LEVEL).mk
VIEWS = $(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_slow.lib $(OUT)/$(LEVEL)_typical.lib $(OUT)/$(LEVEL)_fast.lib

FLOW_HOME ?= /opt/orfs/flow
include flow/platform.mk
include flow/$(LEVEL).mk
include tools/tools.mk

# SOURCES
RTL_COMMON = rtl/common/fcle_pkg.sv $(filter-out rtl/common/fcle_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PORT_RTL = $(RTL_COMMON) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL = $(PORT_RTL) $(sort $(wildcard rtl/top/*.sv))

# SETTINGS FOR THE STAGE SCRIPTS
export DESIGN_NAME = $(LEVEL)
export RESULTS_DIR = $(OUT)
export REPORTS_DIR = $(OUT)/reports
export LIB_FILES = $(SS_LIBS)
export SDC_FILE = $(MAIN_SDC)
export SC_LEF = $(CELL_LEFS)
export SET_RC_TCL = $(RC_TCL)
export MAKE_TRACKS = $(TRACKS_TCL)
export PLACE_SITE = $(SITE)
export TAP_CELL_NAME = $(TAP_CELL)
export DONT_USE_CELLS = $(DONT_USE)
export TECH_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS
export CORE_UTILIZATION DIE_AREA CORE_AREA MACRO_HALO
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_SIDES PIN_LAYER_ENDS PIN_PLACEMENT
export PDN_TOP_LAYER PDN_STRAP_PITCH PLACE_DENSITY
export SCAN_CHAIN_PORTS SCAN_CHAIN_ROOTS
export SRAM_COLUMNS SRAM_CHANNEL SRAM_ROW_GAP PORT_GAP PORT_CHANNEL PORT_GAP_OPEN TX_SRAM_PATTERN
export MODE_SDCS FLOW_HOOKS IR_DROP_PCT
export FAST_LIB_FILES FAST_MACRO_LIBS
export HOLD_CELLS MIN_CLOCK_LAYER ROUTING_ADJUSTMENT FILL_CELLS RC_RULES
export HOLD_DELAY_PINS HOLD_DELAY_PORTS HOLD_DELAY_CELL CLOCK_DELAY_CELLS CLOCK_PORT_BUFFERS TRUNK_BUFFER CLOCK_BALANCE_TOLERANCE SRAM_CLOCK_LEAD PORT_CORE_LATENCY LINE_TRUNK_LEAD LINE_TRUNK_TOLERANCE
export SPARE_PITCH SPARE_KEEPOUT SPARE_GATES SPARE_FLOPS SPARE_FLOP SPARE_TIE_HIGH SPARE_TIE_LOW
export CTS_ROOTS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN HOLD_TRIM_MARGINS

.PHONY: hold_margin picture synth floorplan power_grid place cts route eco final gds reports abstract equivalence check_floorplan check_floorplan_fault
synth: $(OUT)/synth.v
floorplan: $(OUT)/1_floorplan.odb
power_grid: $(OUT)/2_power_grid.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/6_eco.odb
final: $(OUT)/final.def
gds: $(OUT)/final.gds
reports: $(OUT)/reports/modes.txt
abstract: $(VIEWS)

# STAGE INPUTS
# Each stage depends on a record of its inputs: the content of its scripts,
# hooks and input files, and the settings that its scripts read. The record
# is rewritten only when that content changes, so a new checkout over a kept
# build folder repeats no stage whose inputs are unchanged.
STAMPS = $(OUT)/stamps
stage_inputs = python3 scripts/stage_inputs.py $@
HOOK = tools/hooks
LAYOUT_SCRIPTS = flow/common.tcl
LAYOUT_HOOKS = $(HOOK)/read_constraints.tcl

STAGE_RECORDS = synth floorplan power_grid place cts route eco final gds views
$(addprefix $(STAMPS)/,$(STAGE_RECORDS)): FORCE_INPUTS
FORCE_INPUTS:
stage_files = $(filter-out FORCE_INPUTS,$^)

$(STAMPS)/synth: $(RTL_FILES) $(MACRO_LIB_FILES)
	@$(stage_inputs) --scripts tools/synth.tcl --files $(RTL_FILES) \
	  --values 'SYNTHESIZE=$(SYNTHESIZE)' 'TOOL_THREADS=$(TOOL_THREADS)' 'SYNTH_SDC=$(SYNTH_SDC)' 'BLACKBOXES=$(BLACKBOXES)' \
	  'MACRO_LIB_FILES=$(MACRO_LIB_FILES)' 'SS_LIBS=$(SS_LIBS)' 'DONT_USE=$(DONT_USE)'

$(STAMPS)/floorplan: $(OUT)/synth.v $(ADDITIONAL_LEFS) $(PIN_PLACEMENT)
	@$(stage_inputs) --scripts flow/floorplan.tcl flow/$(LEVEL).floorplan.tcl flow/scan_swap.tcl $(LAYOUT_SCRIPTS) \
	  --optional-scripts $(LAYOUT_HOOKS) --files $(OUT)/synth.v $(PIN_PLACEMENT) --values 'LAYOUT=$(LAYOUT)'

$(STAMPS)/power_grid: $(OUT)/1_floorplan.odb
	@$(stage_inputs) --scripts flow/power_grid.tcl $(LAYOUT_SCRIPTS) \
	  --optional-scripts $(LAYOUT_HOOKS) --files $(stage_files) --values 'LAYOUT=$(LAYOUT)'

$(STAMPS)/place: $(OUT)/2_power_grid.odb
	@$(stage_inputs) --scripts flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_SCRIPTS) \
	  --optional-scripts $(LAYOUT_HOOKS) $(HOOK)/place.tcl --files $(stage_files) --values 'LAYOUT=$(LAYOUT)'

$(STAMPS)/cts: $(OUT)/3_place.odb
	@$(stage_inputs) --scripts flow/cts.tcl $(wildcard flow/$(LEVEL).clocks.tcl) $(LAYOUT_SCRIPTS) \
	  --optional-scripts $(LAYOUT_HOOKS) $(HOOK)/cts_options.tcl $(HOOK)/trunk_routing.tcl \
	  --files $(stage_files) --values 'LAYOUT=$(LAYOUT)'

$(STAMPS)/route: $(OUT)/4_cts.odb
	@$(stage_inputs) --scripts flow/route.tcl $(LAYOUT_SCRIPTS) \
	  --optional-scripts $(LAYOUT_HOOKS) $(HOOK)/route_options.tcl --files $(stage_files) --values 'LAYOUT=$(LAYOUT)'

$(STAMPS)/eco: $(OUT)/5_route.odb
	@$(stage_inputs) --scripts flow/eco.tcl flow/hold_trim.tcl $(LAYOUT_SCRIPTS) \
	  --optional-scripts $(LAYOUT_HOOKS) $(HOOK)/eco.tcl $(HOOK)/eco_missed.tcl $(HOOK)/scan_enable.tcl $(HOOK)/route_options.tcl --files $(stage_files) --values 'LAYOUT=$(LAYOUT)'

$(STAMPS)/final: $(OUT)/6_eco.odb
	@$(stage_inputs) --scripts flow/final.tcl $(LAYOUT_SCRIPTS) \
	  --optional-scripts $(LAYOUT_HOOKS) --files $(stage_files) --values 'LAYOUT=$(LAYOUT)'

$(STAMPS)/gds: $(OUT)/final.def $(ADDITIONAL_GDS)
	@$(stage_inputs) --files flow/gds.py $(stage_files) \
	  --values 'KLAYOUT_TECH=$(KLAYOUT_TECH)' 'TECH_LEF=$(TECH_LEF)' 'CELL_LEFS=$(CELL_LEFS)' \
	  'ADDITIONAL_LEFS=$(ADDITIONAL_LEFS)' 'CELL_GDS=$(CELL_GDS)' 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)'

$(STAMPS)/views: $(OUT)/final.def
	@$(stage_inputs) --scripts flow/abstract.tcl $(LAYOUT_SCRIPTS) --optional-scripts $(LAYOUT_HOOKS) \
	  --files $(stage_files) $(OUT)/final.spef $(VIEW_SDC) \
	  --values 'LAYOUT=$(LAYOUT)' 'SS_LIBS=$(SS_LIBS)' 'TT_LIBS=$(TT_LIBS)' 'FF_LIBS=$(FF_LIBS)'

# STAGES
$(OUT)/synth.v: $(STAMPS)/synth
	$(synthesize)

$(OUT)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call layout,floorplan)

$(OUT)/2_power_grid.odb: $(STAMPS)/power_grid
	$(call layout,power_grid)

$(OUT)/3_place.odb: $(STAMPS)/place
	$(call layout,place)

$(OUT)/4_cts.odb: $(STAMPS)/cts
	$(call layout,cts)

$(OUT)/5_route.odb: $(STAMPS)/route
	$(call layout,route)

$(OUT)/6_eco.odb: $(STAMPS)/eco
	$(call layout,eco)

$(OUT)/final.def $(OUT)/final.v $(OUT)/final.spef &: $(STAMPS)/final
	$(call layout,final)

# The merge of the cells' layouts is KLayout's.
$(OUT)/final.gds: $(STAMPS)/gds
	@echo "gds: $(LEVEL)"
	@python3 flow/gds.py --def $(OUT)/final.def --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(ADDITIONAL_LEFS) \
	  --gds $(CELL_GDS) $(ADDITIONAL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(OUT)/gds.log 2>&1 \
	  || { tail -20 $(OUT)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(OUT)/gds.log

# Each mode in a session of its own, at the slow corner, then the static
# drop of the grid.
define report_mode
$(call layout,report_timing,TIMING_MODE=$(1) SDC_FILE=$(2),_$(1))

endef

$(OUT)/reports/modes.txt: $(OUT)/3_place.odb flow/report_timing.tcl flow/report_power_grid.tcl $(wildcard constraints/$(LEVEL)_*.sdc)
	$(foreach sdc,$(MODE_SDCS),$(call report_mode,$(patsubst constraints/$(LEVEL)_%.sdc,%,$(sdc)),$(sdc)))
	$(call layout,report_power_grid)
	@cat $(OUT)/reports/timing_*.summary $(OUT)/reports/ir_drop.txt > $@
	@cat $@

$(VIEWS) &: $(STAMPS)/views
	$(call layout,abstract,SDC_FILE=$(VIEW_SDC) VIEW_CORNER=slow LIB_FILES="$(SS_LIBS)",_slow)
	$(call layout,abstract,SDC_FILE=$(VIEW_SDC) VIEW_CORNER=typical LIB_FILES="$(TT_LIBS)",_typical)
	$(call layout,abstract,SDC_FILE=$(VIEW_SDC) VIEW_CORNER=fast LIB_FILES="$(FF_LIBS)",_fast)

# The top reads the port's views; the port's own flow makes them.
ifneq ($(LEVEL),fcle_port)
$(BUILD)/fcle_port/fcle_port.lef $(BUILD)/fcle_port/fcle_port_slow.lib: FORCE
	$(MAKE) --no-print-directory -f flow/flow.mk BUILD=$(BUILD) THREADS=$(THREADS) LEVEL=fcle_port abstract
FORCE:
endif

# EQUIVALENCE
# The placed netlist, scan included, against the RTL with scan_en low. At
# the top the ports and the SRAMs are boxes, which a model declares.
$(OUT)/3_place.v: $(OUT)/3_place.odb flow/write_netlist.tcl
	$(call layout,write_netlist)

equivalence: $(OUT)/3_place.v
	@RTL_FILES="$(RTL_FILES) $(EQUIVALENCE_MODELS)" LIB_FILES="$(SS_LIBS)" STAGES_DIR=$(OUT)/stages \
	BLACKBOXES="$(EQUIVALENCE_BOXES)" EQUIVALENCE_UNDEFINED="$(EQUIVALENCE_UNDEFINED)" THREADS=$(THREADS) \
	CLOCK_PORTS="$(CLOCK_PORTS)" SCAN_OUTPUTS="$(SCAN_OUTPUTS)" \
	$(call equivalence,$(OUT)/3_place.v)

# HOLD MARGINS
# The routed level's hold slacks on the flow's estimated and extracted wires,
# against those of its last sign-off run.
hold_margin: $(OUT)/final.odb
	$(call layout,hold_margin)
	@python3 flow/measure/hold_margin.py --flow $(REPORTS_DIR)/hold_margin.tsv --signoff $(BUILD)/signoff/$(LEVEL)/timing \
	  --out $(REPORTS_DIR)/hold_margin.txt

# FLOORPLAN AND SCAN CHECK
check_floorplan: $(OUT)/3_place.odb
	@echo "check: floorplan and scan of $(LEVEL)"
	@CHECK_DB=$(OUT)/3_place.odb $(LAYOUT) -log $(OUT)/check_floorplan.log flow/check_floorplan.tcl > /dev/null \
	  || { grep -E '^FAIL' $(OUT)/check_floorplan.log; exit 1; }
	@grep -c '^PASS' $(OUT)/check_floorplan.log | sed 's/$$/ floorplan and scan checks passed/'

# The check must fail on a copy of the port with pins, layers, a chain, a
# spare flop and a flop left out of the chains broken on purpose.
check_floorplan_fault: $(OUT)/3_place.odb
	@echo "check: floorplan and scan of a broken copy of $(LEVEL), which must fail"
	@CHECK_DB=$(OUT)/3_place.odb BAD_DB=$(OUT)/bad_floorplan.odb $(LAYOUT) tests/cases/fcle_port_bad_floorplan.tcl > /dev/null
	@! CHECK_DB=$(OUT)/bad_floorplan.odb $(LAYOUT) -log $(OUT)/check_floorplan_fault.log flow/check_floorplan.tcl > /dev/null
	@grep -q '^FAIL pin_sides' $(OUT)/check_floorplan_fault.log
	@grep -q '^FAIL pin_layers' $(OUT)/check_floorplan_fault.log
	@grep -q '^FAIL scan_chains' $(OUT)/check_floorplan_fault.log
	@grep -q '^FAIL spares' $(OUT)/check_floorplan_fault.log
	@grep -q '^FAIL scan_left_out' $(OUT)/check_floorplan_fault.log
	@echo "check_floorplan_fault: the check failed on the broken copy, as it must"

# PICTURE
# A stage's layout, drawn by OpenROAD's viewer without a display. The batch
# session renders the image; a session started with the viewer fails to write it.
PICTURE_RESOLUTION ?= 0.25
PICTURE_STAGE ?= final
PICTURE_HIDE ?= Nets/Power Nets/Ground
picture: $(OUT)/$(PICTURE_STAGE).png

$(OUT)/%.png: $(OUT)/%.def flow/picture.tcl
	PICTURE_DEF=$(OUT)/$*.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_HIDE="$(PICTURE_HIDE)" QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/picture.tcl > $(OUT)/picture.log 2>&1 || { tail -20 $(OUT)/picture.log; exit 1; }

# The stage scripts' settings as shell exports, for a session by hand.
STAGE_SETTINGS = DESIGN_NAME RESULTS_DIR REPORTS_DIR LIB_FILES SDC_FILE SC_LEF SET_RC_TCL MAKE_TRACKS \
  PLACE_SITE TAP_CELL_NAME DONT_USE_CELLS TECH_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS FAST_LIB_FILES FAST_MACRO_LIBS \
  MODE_SDCS FLOW_HOOKS CTS_ROOTS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN HOLD_TRIM_MARGINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER IR_DROP_PCT HOLD_CELLS MIN_CLOCK_LAYER \
  ROUTING_ADJUSTMENT FILL_CELLS RC_RULES
print-settings:
	@$(foreach setting,$(STAGE_SETTINGS),echo "export $(setting)='$($(setting))'";)
