# RATE-SWITCH TEST ON THE PORT NETLIST
# The top-level testbench runs rate_switch with the top in RTL and every port as the netlist.
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
ifndef TECH_LEF
include flow/platform.mk
endif
ifndef SIMULATE
include tools/tools.mk
endif

RATE_SWITCH_PORT_DIR ?= $(BUILD)/fcle_port
RATE_SWITCH_NETLIST ?= $(RATE_SWITCH_PORT_DIR)/final.v
RATE_SWITCH_SDF ?=
RATE_SWITCH_PHASE_PS ?= 588
RATE_SWITCH_RECOVERY ?= 16
RATE_SWITCH_TIMEOUT ?= 1800
RATE_SWITCH_NOTE ?=
RATE_SWITCH_OUT = $(BUILD)/rate_switch
RATE_SWITCH_NAME = rate_switch$(if $(RATE_SWITCH_SDF),_sdf)
RATE_SWITCH_RUN_LOG ?= $(RATE_SWITCH_OUT)/$(RATE_SWITCH_NAME)_run.log
RATE_SWITCH_COMMIT = $(shell git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)

# SOURCES
# The kit models its RVT cells only. prepare.py wraps the LVT and SLVT cells around them and
# writes the probes of the mux output, the gate enables and the CTRL speed bit.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v))
RATE_SWITCH_RTL = rtl/common/fcle_pkg.sv $(filter-out rtl/common/fcle_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  $(sort $(wildcard rtl/top/*.sv))
RATE_SWITCH_BENCH = tb/fcle_model.sv $(filter-out tb/fcle_model.sv,$(sort $(wildcard tb/*.sv))) \
                    tests/rate_switch/rate_switch_monitor.sv
RATE_SWITCH_TOPS = zinnia_fcle_tb rate_switch_monitor
RATE_SWITCH_SCOPES = $(foreach port,0 1 2 3,zinnia_fcle_tb.dut.u_port$(port))
RATE_SWITCH_MODELS = $(CELL_MODEL_DIR) (RVT; LVT and SLVT on their RVT twins), SRAM tb/models/fakeram_256x128.sv
RATE_SWITCH_DELAYS = $(if $(RATE_SWITCH_SDF),SDF $(RATE_SWITCH_SDF) with its worst values on each port and on \
  the wires to its pins. 1 ps resolution and the timing checks off.,none. Zero delay at 1 ps resolution with the \
  cells' timing paths and checks off. The phases are the logical ones.)

# With delays the top still runs in RTL, so the port's core-side inputs get the arrival of core_clk
# that its constraints assume, and the phases are judged against a stretch without a switch.
RATE_SWITCH_CORE_SDC = constraints/fcle_port_functional.sdc
RATE_SWITCH_STRETCH_PS = 0

# $(call rate_switch_run,DIR,NETLIST[,PREPARE_OPTIONS]) prepares and simulates one netlist and
# leaves DIR/sim.log, DIR/status and DIR/seconds.
define rate_switch_run
@mkdir -p $(1)
@python3 tests/rate_switch/prepare.py --netlist $(RATE_SWITCH_NETLIST) --kit $(CELL_MODEL_DIR) --out $(1) \
  --rtl $(RATE_SWITCH_RTL) $(if $(RATE_SWITCH_SDF),--sdf $(RATE_SWITCH_SDF) --core-inputs-sdc $(RATE_SWITCH_CORE_SDC)) $(3)
@printf '%s\n' $(foreach file,$(CELL_MODELS) $(1)/vt_cells.v,'$(call simulator_library,$(file))') \
  tb/models/fakeram_256x128.sv $(RATE_SWITCH_RTL) $(2) $(RATE_SWITCH_BENCH) > $(1)/files.f
@echo "simulation: rate_switch on $(2)"
@start=$$(date +%s); \
timeout $(RATE_SWITCH_TIMEOUT) $(call simulate_netlist,$(1)/files.f,$(1),$(RATE_SWITCH_TOPS),+test=rate_switch \
  +period_ns=0.888 $(if $(RATE_SWITCH_SDF),+rate_switch_sdf),$(if $(RATE_SWITCH_SDF),$(1)/netlist.sdf \
  $(1)/core_inputs.sdf),$(RATE_SWITCH_SCOPES)) > $(1)/sim.log 2>&1; \
echo $$? > $(1)/status; echo $$(( $$(date +%s) - start )) > $(1)/seconds
endef

# $(call rate_switch_report,DIR,NETLIST,LOG[,REPORT_OPTIONS])
define rate_switch_report
python3 tests/rate_switch/report.py --sim-log $(1)/sim.log --status $$(cat $(1)/status) \
  --seconds $$(cat $(1)/seconds) --netlist $(2) --models "$(RATE_SWITCH_MODELS)" --delays "$(RATE_SWITCH_DELAYS)" \
  --phase-limit $(RATE_SWITCH_PHASE_PS) --recovery-limit $(RATE_SWITCH_RECOVERY) --note "$(RATE_SWITCH_NOTE)" \
  $(if $(RATE_SWITCH_SDF),--top-side $(1)/core_inputs.txt --against-stretch $(RATE_SWITCH_STRETCH_PS)) \
  --out $(3) $(4)
endef

.PHONY: rate-switch rate-switch-sdf rate-switch-fault rate-switch-sdf-fault rate-switch-layout

# NETLIST AND SDF OF A LAYOUT
# Both come from one reading of the layout, so that their names agree. Give RATE_SWITCH_SPEF for a
# routed layout, or placement parasitics are estimated.
RATE_SWITCH_DB ?= $(RATE_SWITCH_PORT_DIR)/final.odb
RATE_SWITCH_SPEF ?=
RATE_SWITCH_LAYOUT = $(RATE_SWITCH_OUT)/layout

rate-switch-layout:
	@test -f $(RATE_SWITCH_DB) || { echo "rate-switch-layout: no layout $(RATE_SWITCH_DB)"; exit 1; }
	@mkdir -p $(RATE_SWITCH_LAYOUT)
	@echo "layout: netlist and slow-corner SDF of $(RATE_SWITCH_DB)"
	@TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" LIB_FILES="$(SS_LIBS)" SDC_FILE=constraints/fcle_port_gfc64.sdc \
	SET_RC_TCL=$(RC_TCL) TAP_CELL=$(TAP_CELL) FILL_CELLS="$(FILL_CELLS)" LAYOUT_DB=$(RATE_SWITCH_DB) LAYOUT_SPEF="$(RATE_SWITCH_SPEF)" \
	NETLIST_OUT=$(RATE_SWITCH_LAYOUT)/fcle_port.v SDF_OUT=$(RATE_SWITCH_LAYOUT)/fcle_port.sdf \
	$(LAYOUT) -log $(RATE_SWITCH_LAYOUT)/write_netlist_sdf.log tests/rate_switch/write_netlist_sdf.tcl > /dev/null 2>&1 \
	  || { tail -20 $(RATE_SWITCH_LAYOUT)/write_netlist_sdf.log; exit 1; }
	@$(CHECK_LAYOUT_LOG) $(RATE_SWITCH_LAYOUT)/write_netlist_sdf.log
	@echo "written from $(RATE_SWITCH_DB)$(if $(RATE_SWITCH_SPEF), and $(RATE_SWITCH_SPEF)) by make rate-switch-layout" \
	  > $(RATE_SWITCH_LAYOUT)/fcle_port.v.source

# The log is written with its commit whatever the result, and the target fails after it.
RATE_SWITCH_TARGET ?= rate-switch
rate-switch:
	$(call rate_switch_run,$(RATE_SWITCH_OUT)/$(RATE_SWITCH_NAME),$(RATE_SWITCH_NETLIST))
	@$(call rate_switch_report,$(RATE_SWITCH_OUT)/$(RATE_SWITCH_NAME),$(RATE_SWITCH_NETLIST),$(RATE_SWITCH_OUT)/$(RATE_SWITCH_NAME).log); \
	status=$$?; \
	{ echo "Generated by make $(RATE_SWITCH_TARGET) (tests/rate_switch/report.py) at commit $(RATE_SWITCH_COMMIT), do not edit."; \
	  cat $(RATE_SWITCH_OUT)/$(RATE_SWITCH_NAME).log; } > $(RATE_SWITCH_RUN_LOG); \
	exit $$status

# The same run on the netlist and slow-corner SDF of the routed port.
rate-switch-sdf: RATE_SWITCH_SPEF = $(RATE_SWITCH_PORT_DIR)/final.spef
rate-switch-sdf: rate-switch-layout
	@$(MAKE) --no-print-directory rate-switch RATE_SWITCH_TARGET=rate-switch-sdf \
	  RATE_SWITCH_NETLIST=$(RATE_SWITCH_LAYOUT)/fcle_port.v RATE_SWITCH_SDF=$(RATE_SWITCH_LAYOUT)/fcle_port.sdf

# FAULTS
# Each bad input must fail for its own reason. Without its latch a gate cuts a pulse when its enable
# falls, and without the wait both gates are enabled at once. The recovery limit is set half a cycle
# under the figure measured on the good netlist. The good run's log with port 1's frame count held
# still must fail on the traffic that the other ports carry during a switch.
RATE_SWITCH_FAULT_OUT ?= $(RATE_SWITCH_OUT)/fault

define rate_switch_fault
$(call rate_switch_run,$(RATE_SWITCH_FAULT_OUT)/$(1),$(RATE_SWITCH_FAULT_OUT)/$(1)/netlist.v,--fault $(1) \
  --fault-netlist $(RATE_SWITCH_FAULT_OUT)/$(1)/netlist.v)
@! $(call rate_switch_report,$(RATE_SWITCH_FAULT_OUT)/$(1),$(RATE_SWITCH_FAULT_OUT)/$(1)/netlist.v,$(RATE_SWITCH_FAULT_OUT)/$(1).log) > /dev/null \
  || { echo "rate-switch-fault: the $(1) netlist passed"; exit 1; }
@grep -q '^FAIL .*$(2)' $(RATE_SWITCH_FAULT_OUT)/$(1).log \
  || { echo "rate-switch-fault: the $(1) netlist failed, but not on '$(2)'"; exit 1; }
@echo "rate-switch-fault: the $(1) netlist failed on '$(2)', as it must"
endef

# With delays the open latch must fail against the stretch of its own run.
rate-switch-sdf-fault: RATE_SWITCH_SPEF = $(RATE_SWITCH_PORT_DIR)/final.spef
rate-switch-sdf-fault: rate-switch-layout
	@$(MAKE) --no-print-directory rate-switch-fault-with-sdf RATE_SWITCH_FAULT_OUT=$(RATE_SWITCH_OUT)/fault_sdf \
	  RATE_SWITCH_NETLIST=$(RATE_SWITCH_LAYOUT)/fcle_port.v RATE_SWITCH_SDF=$(RATE_SWITCH_LAYOUT)/fcle_port.sdf

.PHONY: rate-switch-fault-with-sdf
rate-switch-fault-with-sdf:
	$(call rate_switch_fault,open-latch,phase of)

rate-switch-fault: override RATE_SWITCH_SDF =
rate-switch-fault:
	$(call rate_switch_fault,open-latch,phase of)
	$(call rate_switch_fault,no-wait,both gates enabled)
	$(call rate_switch_run,$(RATE_SWITCH_FAULT_OUT)/recovery,$(RATE_SWITCH_NETLIST))
	@$(call rate_switch_report,$(RATE_SWITCH_FAULT_OUT)/recovery,$(RATE_SWITCH_NETLIST),$(RATE_SWITCH_FAULT_OUT)/recovery_good.log) > /dev/null \
	  || { echo "rate-switch-fault: the good netlist failed, so the recovery limit can't be tried"; exit 1; }
	@limit=$$(awk '/^max recovery/ {print $$3 - 0.5}' $(RATE_SWITCH_FAULT_OUT)/recovery_good.log); \
	! $(call rate_switch_report,$(RATE_SWITCH_FAULT_OUT)/recovery,$(RATE_SWITCH_NETLIST),$(RATE_SWITCH_FAULT_OUT)/recovery.log,--recovery-limit $$limit) > /dev/null \
	  || { echo "rate-switch-fault: a recovery limit of $$limit passed"; exit 1; }; \
	grep -q '^FAIL .*recovery' $(RATE_SWITCH_FAULT_OUT)/recovery.log \
	  || { echo "rate-switch-fault: the recovery limit of $$limit failed, but not on recovery"; exit 1; }; \
	echo "rate-switch-fault: a recovery limit of $$limit lclk32 cycles failed, as it must"
	@mkdir -p $(RATE_SWITCH_FAULT_OUT)/idle
	@sed -E -e 's/(frames_at_start [0-9]+) [0-9]+/\1 0/' -e 's/^(RATE_SWITCH_PORT port 1 .* frames) [0-9]+$$/\1 0/' \
	  $(RATE_SWITCH_FAULT_OUT)/recovery/sim.log > $(RATE_SWITCH_FAULT_OUT)/idle/sim.log
	@cp $(RATE_SWITCH_FAULT_OUT)/recovery/status $(RATE_SWITCH_FAULT_OUT)/recovery/seconds $(RATE_SWITCH_FAULT_OUT)/idle/
	@! $(call rate_switch_report,$(RATE_SWITCH_FAULT_OUT)/idle,$(RATE_SWITCH_NETLIST),$(RATE_SWITCH_FAULT_OUT)/idle.log) > /dev/null \
	  || { echo "rate-switch-fault: a run with port 1 idle passed"; exit 1; }
	@grep -q '^FAIL .*port 1 moved no frame' $(RATE_SWITCH_FAULT_OUT)/idle.log \
	  || { echo "rate-switch-fault: the run with port 1 idle failed, but not on its traffic"; exit 1; }
	@echo "rate-switch-fault: a run with port 1 idle during the other ports' switches failed, as it must"
