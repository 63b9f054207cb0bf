# METAL-ONLY ECO
# A patch put onto the spare cells of a start build's routed port, with its
# base layers and every layer from V3 up kept. The patched RTL comes from the
# kit's own synthesis step (eco/eco.mk).
BUILD ?= build
THREADS ?= 4
TOOL_THREADS = $(THREADS)
LEVEL ?= fcle_port
ECO_PATCH ?=
ECO_START ?= $(BUILD)
ECO_BUILD ?= $(BUILD)/eco
START = $(ECO_START)/$(LEVEL)
OUT = $(ECO_BUILD)/$(LEVEL)

ifneq ($(filter-out compare-fault,$(or $(MAKECMDGOALS),layout)),)
ifeq ($(strip $(ECO_PATCH)),)
$(error eco: no patch given; run with ECO_PATCH=FILE, a 'git diff' of rtl/ and tb/ against the start build's checkout)
endif
endif

FLOW_HOME ?= /opt/orfs/flow
include flow/platform.mk
include flow/$(LEVEL).mk
include tools/tools.mk

# SETTINGS
# A spare may lie at most METAL_REACH um from each cell that it joins. The
# spare grid was sized so that every register has a group within 25 um, a
# short route for a change next to it (floorplan note, Spare cells); a
# change that needs spares beyond that is too large for this step.
METAL_REACH ?= 25
# New wires stay on M1 to M3. Every layer from V3 up is held: a start net
# with a wire there is never touched.
METAL_ROUTE_BOTTOM = M2
METAL_ROUTE_TOP = M3
METAL_ROUTE_LAYERS = M1 V1 M2 V2 M3
METAL_HELD_LAYERS = V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
METAL_PREFIX ?= metal
# Input ports held at 0 in the comparison: the scan enable.
METAL_HOLD_LOW = scan_en

export DESIGN_NAME = $(LEVEL)
export RESULTS_DIR = $(OUT)
export REPORTS_DIR = $(OUT)/reports
export LIB_FILES = $(SS_LIBS)
export SC_LEF = $(CELL_LEFS)
export DONT_USE_CELLS = $(DONT_USE)
export TECH_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS
export METAL_START_DATABASE = $(START)/final.odb
export METAL_PLAN = $(OUT)/metal.plan
export METAL_NETS = $(OUT)/metal_nets.txt
export METAL_PATCHED = $(OUT)/metal_patched
export METAL_STEPS = $(OUT)/metal_wires.txt
export METAL_ROUTE_DIR = $(OUT)
export METAL_ROUTE_BOTTOM METAL_ROUTE_TOP METAL_HELD_LAYERS

.PHONY: delta layout compare compare-fault edit-fault

# DELTA
delta: $(OUT)/metal.plan

$(OUT)/metal.plan: $(OUT)/synth.v $(START)/synth.v $(START)/final.v $(START)/final.def eco/metal.py eco/cones.py
	@echo "eco: metal-only delta of $(LEVEL)"
	@mkdir -p $(OUT)/reports
	@python3 eco/metal.py --start-synth $(START)/synth.v --new $(OUT)/synth.v --start-netlist $(START)/final.v \
	  --start-def $(START)/final.def --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) --liberty $(SS_LIBS) \
	  --hold-low $(METAL_HOLD_LOW) --route-layers $(METAL_ROUTE_LAYERS) --reach $(METAL_REACH) \
	  --prefix $(METAL_PREFIX) --plan $@.new --report $(OUT)/reports/metal_delta.txt > $(OUT)/metal_delta.log 2>&1 \
	  || { tail -3 $(OUT)/metal_delta.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $(OUT)/reports/metal_delta.txt

# LAYOUT
# The edit on the start database, the changed nets routed in a scratch
# session from its DEF, their wires put back into the patched database.
layout: $(OUT)/6_eco.odb

$(OUT)/6_eco.odb: $(OUT)/metal.plan $(START)/final.odb eco/metal.tcl eco/metal_route.tcl eco/metal_splice.py eco/metal_wires.tcl flow/common.tcl
	@echo "eco: metal-only edit of $(LEVEL)"
	@rm -f $(OUT)/6_eco.odb $(OUT)/6_eco.def $(OUT)/final.def
	@$(LAYOUT) -log $(OUT)/metal_edit.log eco/metal.tcl > /dev/null 2>&1 || { grep -E '^(metal|FLOW)' $(OUT)/metal_edit.log; tail -5 $(OUT)/metal_edit.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(OUT)/metal_edit.log
	@grep -E '^metal: ' $(OUT)/metal_edit.log
	@echo "eco: metal-only route of $(LEVEL)"
	@$(LAYOUT) -log $(OUT)/metal_route.log eco/metal_route.tcl > /dev/null 2>&1 || { tail -20 $(OUT)/metal_route.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(OUT)/metal_route.log
	@grep -E '^metal: ' $(OUT)/metal_route.log
	@python3 eco/metal_splice.py --patched $(METAL_PATCHED).def --routed $(OUT)/metal_routed.def --nets $(METAL_NETS) \
	  --tech-lef $(TECH_LEF) --out $(OUT)/metal_spliced.def --steps $(METAL_STEPS)
	@$(LAYOUT) -log $(OUT)/metal_wires.log eco/metal_wires.tcl > /dev/null 2>&1 || { tail -20 $(OUT)/metal_wires.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(OUT)/metal_wires.log
	@grep -E '^metal: ' $(OUT)/metal_wires.log
	@grep -v '^# generated-by' $(OUT)/metal_spliced.def > $(OUT)/metal_spliced.cmp
	@grep -v '^# generated-by' $(OUT)/6_eco.def > $(OUT)/6_eco.cmp
	@cmp -s $(OUT)/metal_spliced.cmp $(OUT)/6_eco.cmp \
	  || { rm -f $(OUT)/6_eco.odb; echo "eco: the database's DEF differs from the spliced DEF"; exit 1; }
	@rm -f $(OUT)/metal_spliced.cmp $(OUT)/6_eco.cmp

# COMPARISON
# The ECO'd final DEF against the start DEF: cells, pins and special nets
# equal, only the routed nets changed, and every held layer unchanged.
compare: $(OUT)/final.def
	@python3 eco/metal_compare.py --start $(START)/final.def --eco $(OUT)/final.def --nets $(METAL_NETS) \
	  --tech-lef $(TECH_LEF) --held-layers $(METAL_HELD_LAYERS) --report $(OUT)/reports/metal_compare.txt

# THE CHECKS SEEN TO FAIL
# The edit with one pin more than the plan lists, which its comparison of
# pins must find.
edit-fault: $(OUT)/metal.plan
	@mkdir -p $(ECO_BUILD)/metal_fault
	@! METAL_FAULT=extra_pin RESULTS_DIR=$(ECO_BUILD)/metal_fault REPORTS_DIR=$(ECO_BUILD)/metal_fault \
	  METAL_NETS=$(ECO_BUILD)/metal_fault/nets.txt METAL_PATCHED=$(ECO_BUILD)/metal_fault/patched \
	  $(LAYOUT) -log $(ECO_BUILD)/metal_fault/edit.log eco/metal.tcl > /dev/null 2>&1 \
	  || { echo "edit-fault: the edit with an extra pin passed"; exit 1; }
	@grep -q '^FLOW FAIL: metal: 1 pins differ from the plan' $(ECO_BUILD)/metal_fault/edit.log \
	  || { echo "edit-fault: the edit failed, but not on the extra pin"; tail -5 $(ECO_BUILD)/metal_fault/edit.log; exit 1; }
	@echo "edit-fault: the edit with one extra pin failed on it, as it must"

# The start DEF against a copy with one M4 segment of one net moved by a
# track, which the comparison must find as a change on a held layer.
COMPARE_FAULT = $(ECO_BUILD)/metal_fault
compare-fault: $(START)/final.def
	@mkdir -p $(COMPARE_FAULT)
	@awk 'BEGIN { done = 0 } /^NETS /{ nets = 1 } nets && !done && /NEW M4 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/ { \
	  match($$0, /\( [0-9]+ [0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), point, " "); \
	  sub(/\( [0-9]+ [0-9]+ \)/, "( " point[1] " " point[2] + 144 " )"); done = 1; name = last } \
	  /^    - / { last = $$2 } { print } END { print name > "/dev/stderr" }' $(START)/final.def \
	  > $(COMPARE_FAULT)/moved.def 2> $(COMPARE_FAULT)/moved_net.txt
	@test -s $(COMPARE_FAULT)/moved_net.txt || { echo "compare-fault: no M4 segment to move"; exit 1; }
	@! python3 eco/metal_compare.py --start $(START)/final.def --eco $(COMPARE_FAULT)/moved.def --nets $(COMPARE_FAULT)/moved_net.txt \
	  --tech-lef $(TECH_LEF) --held-layers $(METAL_HELD_LAYERS) --report $(COMPARE_FAULT)/compare.txt > /dev/null \
	  || { echo "compare-fault: the copy with a moved M4 segment passed"; exit 1; }
	@grep -q "^FAIL net .* changed on the held layers" $(COMPARE_FAULT)/compare.txt \
	  || { echo "compare-fault: the comparison failed, but not on the held layer"; exit 1; }
	@echo "compare-fault: the copy with one M4 segment of $$(cat $(COMPARE_FAULT)/moved_net.txt) moved failed, as it must"
