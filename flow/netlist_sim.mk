# NETLIST SIMULATION
# Scan shift through every chain and a four-state reset test, on the netlist
# of either level. The top runs with the port's netlist under it. The
# including makefile keeps its own default goal.
NETLIST_SIM_GOAL := $(.DEFAULT_GOAL)
BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
ifndef TECH_LEF
include flow/platform.mk
endif
ifndef SIMULATE_NETLIST
include tools/tools.mk
endif

NETLIST_STAGE ?= final
PORT_NETLIST ?= $(BUILD)/fcle_port/$(NETLIST_STAGE).v
TOP_NETLIST ?= $(BUILD)/zinnia_fcle/$(NETLIST_STAGE).v
SIM_NETLISTS_fcle_port = $(PORT_NETLIST)
SIM_NETLISTS_zinnia_fcle = $(TOP_NETLIST) $(PORT_NETLIST)
SIM_MODELS_zinnia_fcle = tb/models/fakeram_256x128.sv

SHIFT_BUILD = $(BUILD)/scan_shift
STATE_BUILD = $(BUILD)/four_state
RUN_SUFFIX ?=
SIM_LEVELS = fcle_port zinnia_fcle
SIM_TARGETS = $(addprefix scan-shift-,$(SIM_LEVELS)) $(addprefix four-state-,$(SIM_LEVELS))

.PHONY: $(SIM_TARGETS) scan-shift-fault four-state-fault $(addprefix sim-netlist-,$(SIM_LEVELS))
$(SIM_TARGETS) scan-shift-fault four-state-fault: TOOL_THREADS = $(THREADS)

# CELL MODELS
# The kit's models name only the RVT cells. The netlists also hold LVT and
# SLVT cells, which get wrappers around their RVT twins.
KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
CELL_WRAPPERS = $(SHIFT_BUILD)/cells/flavours.v

$(CELL_WRAPPERS): tests/scan_shift/cell_flavours.py
	@mkdir -p $(dir $@)
	@test -n "$(KIT_CELL_MODELS)" || { echo "FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@$(PYTHON) tests/scan_shift/cell_flavours.py --out $@ $(KIT_CELL_MODELS)

# Every netlist of the run must exist before anything is traced or compiled.
define require_netlists
for netlist in $(1); do \
  test -f $$netlist || { echo "$(2) FAIL: $(3), no netlist $$netlist"; exit 1; }; \
done
endef

# SCAN SHIFT
# The chain table comes from the netlists, and the testbench shifts through
# every chain with it.
scan-shift-fcle_port scan-shift-zinnia_fcle: scan-shift-%: $(CELL_WRAPPERS)
	@echo "scan shift: $* on $(SIM_NETLISTS_$*)"
	@rm -rf $(SHIFT_BUILD)/$*$(RUN_SUFFIX)
	@mkdir -p $(SHIFT_BUILD)/$*$(RUN_SUFFIX)
	@$(call require_netlists,$(SIM_NETLISTS_$*),SCAN SHIFT,$*)
	@$(PYTHON) tests/scan_shift/scan_chains.py --top $* \
	  --header $(SHIFT_BUILD)/$*$(RUN_SUFFIX)/chains.svh --report $(SHIFT_BUILD)/$*$(RUN_SUFFIX)/chains.txt \
	  $(SIM_NETLISTS_$*) || { echo "SCAN SHIFT FAIL: $*, the chains could not be traced"; exit 1; }
	@printf '%s\n' $(KIT_CELL_MODELS) $(CELL_WRAPPERS) $(SIM_MODELS_$*) $(SIM_NETLISTS_$*) \
	  tests/scan_shift/scan_shifter.sv tests/scan_shift/$*_shift_tb.sv > $(SHIFT_BUILD)/$*$(RUN_SUFFIX)/files.f
	@$(call simulate_netlist_bench,$(SHIFT_BUILD)/$*$(RUN_SUFFIX)/files.f,$*_shift_tb,$(SHIFT_BUILD)/$*$(RUN_SUFFIX),$(SHIFT_BUILD)/$*$(RUN_SUFFIX)/sim.log) \
	  || { status=$$?; grep -E '^chain|ERROR|[Ee]rror' $(SHIFT_BUILD)/$*$(RUN_SUFFIX)/sim.log | head -40; \
	       test $$status -ne 124 || echo "the simulator was stopped after $(SIMULATE_TIMEOUT) s"; \
	       echo "SCAN SHIFT FAIL: $*, see $(SHIFT_BUILD)/$*$(RUN_SUFFIX)/sim.log"; exit 1; }
	@grep -E '^chain ' $(SHIFT_BUILD)/$*$(RUN_SUFFIX)/sim.log
	@grep -E '^SCAN SHIFT PASS' $(SHIFT_BUILD)/$*$(RUN_SUFFIX)/sim.log \
	  || { echo "SCAN SHIFT FAIL: $*, no verdict in $(SHIFT_BUILD)/$*$(RUN_SUFFIX)/sim.log"; exit 1; }

# FOUR STATE
four-state-fcle_port four-state-zinnia_fcle: four-state-%: $(CELL_WRAPPERS)
	@echo "four state: $* on $(SIM_NETLISTS_$*)"
	@rm -rf $(STATE_BUILD)/$*$(RUN_SUFFIX)
	@mkdir -p $(STATE_BUILD)/$*$(RUN_SUFFIX)
	@$(call require_netlists,$(SIM_NETLISTS_$*),FOUR STATE,$*)
	@printf '%s\n' $(KIT_CELL_MODELS) $(CELL_WRAPPERS) $(SIM_MODELS_$*) $(SIM_NETLISTS_$*) \
	  tests/four_state/$*_reset_tb.sv > $(STATE_BUILD)/$*$(RUN_SUFFIX)/files.f
	@$(call simulate_netlist_bench,$(STATE_BUILD)/$*$(RUN_SUFFIX)/files.f,$*_reset_tb,tests/four_state,$(STATE_BUILD)/$*$(RUN_SUFFIX)/sim.log) \
	  || { status=$$?; grep -E '^(control|data|pcs)|ERROR|[Ee]rror' $(STATE_BUILD)/$*$(RUN_SUFFIX)/sim.log | head -60; \
	       test $$status -ne 124 || echo "the simulator was stopped after $(SIMULATE_TIMEOUT) s"; \
	       echo "FOUR STATE FAIL: $*, see $(STATE_BUILD)/$*$(RUN_SUFFIX)/sim.log"; exit 1; }
	@grep -E '^(control|data|pcs)' $(STATE_BUILD)/$*$(RUN_SUFFIX)/sim.log
	@grep -E '^FOUR STATE PASS' $(STATE_BUILD)/$*$(RUN_SUFFIX)/sim.log \
	  || { echo "FOUR STATE FAIL: $*, no verdict in $(STATE_BUILD)/$*$(RUN_SUFFIX)/sim.log"; exit 1; }

# FAULTS
# Each check must fail on a broken copy of the port netlist. The scan shift
# sees a missing netlist, a chain cut by a tied scan input, a flop held out
# of shift by a tied scan enable, and the same flop with its data input stuck
# high. The four-state test sees flush_req shorted to a tie cell.
SIM_AGAIN = $(MAKE) --no-print-directory -f flow/netlist_sim.mk BUILD=$(BUILD) THREADS=$(THREADS)
FAULT_BUILD = $(SHIFT_BUILD)/faults

scan-shift-fault: $(CELL_WRAPPERS)
	@echo "scan shift: broken copies of $(PORT_NETLIST), each of which must fail"
	@$(call require_netlists,$(PORT_NETLIST),SCAN SHIFT FAULT,fcle_port)
	@mkdir -p $(FAULT_BUILD)
	@rm -f $(FAULT_BUILD)/missing.v
	@$(PYTHON) tests/cases/scan_chain_fault.py --fault tied_si --chain 1 $(PORT_NETLIST) $(FAULT_BUILD)/tied_si.v
	@$(PYTHON) tests/cases/scan_chain_fault.py --fault tied_se --chain 1 $(PORT_NETLIST) $(FAULT_BUILD)/tied_se.v
	@$(PYTHON) tests/cases/scan_chain_fault.py --fault stuck_data --chain 1 $(PORT_NETLIST) $(FAULT_BUILD)/stuck_data.v
	@! $(SIM_AGAIN) scan-shift-fcle_port PORT_NETLIST=$(FAULT_BUILD)/missing.v RUN_SUFFIX=_missing \
	  > $(FAULT_BUILD)/missing.log 2>&1 || { echo "SCAN SHIFT FAULT FAIL: a missing netlist passed"; exit 1; }
	@grep -q '^SCAN SHIFT FAIL: fcle_port, no netlist' $(FAULT_BUILD)/missing.log \
	  || { echo "SCAN SHIFT FAULT FAIL: a missing netlist failed for another reason, see $(FAULT_BUILD)/missing.log"; exit 1; }
	@echo "missing netlist: $$(grep '^SCAN SHIFT FAIL' $(FAULT_BUILD)/missing.log)"
	@! $(SIM_AGAIN) scan-shift-fcle_port PORT_NETLIST=$(FAULT_BUILD)/tied_si.v RUN_SUFFIX=_tied_si \
	  > $(FAULT_BUILD)/tied_si.log 2>&1 || { echo "SCAN SHIFT FAULT FAIL: a tied scan input passed"; exit 1; }
	@grep -q 'FAIL fcle_port chain 1 breaks after' $(FAULT_BUILD)/tied_si.log \
	  || { echo "SCAN SHIFT FAULT FAIL: a tied scan input failed for another reason, see $(FAULT_BUILD)/tied_si.log"; exit 1; }
	@echo "tied scan input: $$(grep 'chain 1 breaks' $(FAULT_BUILD)/tied_si.log)"
	@! $(SIM_AGAIN) scan-shift-fcle_port PORT_NETLIST=$(FAULT_BUILD)/tied_se.v RUN_SUFFIX=_tied_se \
	  > $(FAULT_BUILD)/tied_se.log 2>&1 || { echo "SCAN SHIFT FAULT FAIL: a tied scan enable passed"; exit 1; }
	@grep -Eq '^chain  1: .* ([1-9][0-9]* wrong|[1-9][0-9]* unknown)' $(FAULT_BUILD)/tied_se.log \
	  || { echo "SCAN SHIFT FAULT FAIL: a tied scan enable failed for another reason, see $(FAULT_BUILD)/tied_se.log"; exit 1; }
	@echo "tied scan enable: $$(grep -E '^chain  1:' $(FAULT_BUILD)/tied_se.log)"
	@! $(SIM_AGAIN) scan-shift-fcle_port PORT_NETLIST=$(FAULT_BUILD)/stuck_data.v RUN_SUFFIX=_stuck_data \
	  > $(FAULT_BUILD)/stuck_data.log 2>&1 || { echo "SCAN SHIFT FAULT FAIL: a stuck flop passed"; exit 1; }
	@grep -Eq '^chain  1: .* [1-9][0-9]* wrong' $(FAULT_BUILD)/stuck_data.log \
	  || { echo "SCAN SHIFT FAULT FAIL: a stuck flop failed for another reason, see $(FAULT_BUILD)/stuck_data.log"; exit 1; }
	@echo "stuck flop: $$(grep -E '^chain  1:' $(FAULT_BUILD)/stuck_data.log)"
	@echo "SCAN SHIFT FAULT PASS: the scan shift failed on all four broken inputs"

four-state-fault: $(CELL_WRAPPERS)
	@echo "four state: a copy of $(PORT_NETLIST) with flush_req shorted to a tie cell, which must fail"
	@$(call require_netlists,$(PORT_NETLIST),FOUR STATE FAULT,fcle_port)
	@mkdir -p $(FAULT_BUILD)
	@$(PYTHON) tests/cases/output_short.py --output flush_req $(PORT_NETLIST) $(FAULT_BUILD)/flush_req_short.v
	@! $(SIM_AGAIN) four-state-fcle_port PORT_NETLIST=$(FAULT_BUILD)/flush_req_short.v RUN_SUFFIX=_flush_req_short \
	  > $(FAULT_BUILD)/flush_req_short.log 2>&1 || { echo "FOUR STATE FAULT FAIL: the shorted output passed"; exit 1; }
	@grep -Eq '^control flush_req +UNKNOWN' $(FAULT_BUILD)/flush_req_short.log \
	  || { echo "FOUR STATE FAULT FAIL: flush_req was not seen unknown, see $(FAULT_BUILD)/flush_req_short.log"; exit 1; }
	@echo "shorted output: $$(grep -E '^control flush_req' $(FAULT_BUILD)/flush_req_short.log)"
	@echo "FOUR STATE FAULT PASS: the four-state test failed on the shorted output"

# NETLISTS FROM A DATABASE
# Before the flow writes the routed netlist, a netlist of an earlier stage
# (3_place, 4_cts) is written from the level's database into this folder and
# given as PORT_NETLIST or TOP_NETLIST. The database is only read.
DB_STAGE ?= 3_place
DB_NETLISTS = $(SHIFT_BUILD)/netlists/$(DB_STAGE)

sim-netlist-fcle_port sim-netlist-zinnia_fcle: sim-netlist-%: $(DB_NETLISTS)/%.v
	@echo "netlist: $<"

$(DB_NETLISTS)/%.v: $(BUILD)/%/$(DB_STAGE).odb tests/scan_shift/write_netlist.tcl
	@mkdir -p $(DB_NETLISTS)/$*
	@DESIGN_NAME=$* RESULTS_DIR=$(DB_NETLISTS)/$* REPORTS_DIR=$(DB_NETLISTS)/$* \
	  TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" LIB_FILES="$(SS_LIBS)" DONT_USE_CELLS="$(DONT_USE)" \
	  TAP_CELL_NAME=$(TAP_CELL) \
	  ADDITIONAL_LEFS="$(if $(filter zinnia_fcle,$*),$(SRAM_LEF) $(BUILD)/fcle_port/fcle_port.lef)" \
	  ADDITIONAL_LIBS="$(if $(filter zinnia_fcle,$*),$(SRAM_LIB) $(BUILD)/fcle_port/fcle_port_slow.lib)" \
	  STAGE_DB=$< STAGE_NETLIST=$@ \
	  $(LAYOUT) -log $(DB_NETLISTS)/$*/write.log tests/scan_shift/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(DB_NETLISTS)/$*/write.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(DB_NETLISTS)/$*/write.log

.DEFAULT_GOAL := $(NETLIST_SIM_GOAL)
