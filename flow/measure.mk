MEASURE_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 4
TOOL_THREADS ?= $(THREADS)
include flow/platform.mk
include tools/tools.mk

# SETTINGS
# STAGE names the databases that are measured: final, or an earlier stage
# such as 4_cts or 3_place, whose netlist and placement parasitics are
# written first into the stage's folder.
STAGE ?= final
FLOORPLAN_STAGE ?= 1_floorplan
MEASURE = $(BUILD)/measure
MEASURE_DIR = $(MEASURE)/$(STAGE)
MEASURE_LIMITS ?= flow/measure/limits.txt
MEASURE_SDC_DIR ?= constraints
MEASURE_TIMEOUT ?= 3600
MEASURE_MODES ?= gfc64 gfc32 shift
MEASURE_CORNERS ?= slow typical fast
FLAT_MODES ?= gfc64 gfc32 shift
FLAT_CORNERS ?= slow fast
PORT_INSTANCES = u_port0 u_port1 u_port2 u_port3
SIGNOFF_RUNS ?= $(BUILD)/signoff
SRAM_CLOCK_PIN = fakeram_256x128/clk
PORT_VIEWS = $(BUILD)/fcle_port

corner_libs_of = $(if $(filter slow,$(1)),$(SS_LIBS),$(if $(filter typical,$(1)),$(TT_LIBS),$(FF_LIBS)))
KIT_ENVIRONMENT = TECH_LEF="$(TECH_LEF)" SC_LEF="$(CELL_LEFS)" SET_RC_TCL=$(RC_TCL) TAP_CELL_NAME=$(TAP_CELL)

ifeq ($(STAGE),final)
level_netlist = $(BUILD)/$(1)/final.v
level_spef = $(BUILD)/$(1)/final.spef
else
level_netlist = $(MEASURE_DIR)/$(1).v
level_spef = $(MEASURE_DIR)/$(1).spef
endif

# The views of a level: its own netlist and parasitics, and at the top the
# port's as well, for the flat reading.
level_views = $(call level_netlist,$(1)) $(call level_spef,$(1)) \
  $(if $(filter zinnia_fcle,$(1)),$(call level_netlist,fcle_port) $(call level_spef,fcle_port))
level_environment = MEASURE_LEVEL=$(1) \
  MEASURE_NETLISTS="$(if $(filter zinnia_fcle,$(1)),$(call level_netlist,fcle_port)) $(call level_netlist,$(1))" \
  MEASURE_SPEF=$(call level_spef,$(1)) MEASURE_PORT_SPEF=$(call level_spef,fcle_port) \
  MEASURE_PORT_INSTANCES="$(PORT_INSTANCES)" SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) SRAM_CLOCK_PIN=$(SRAM_CLOCK_PIN)

# $(call measure_session,SCRIPT,PART,ENVIRONMENT) runs one session under the
# router. Its verdict is the part that it writes, which the collector reads,
# so a crash or a time-out leaves a part without its END line. A constraint
# that matched nothing adds a FAIL ahead of that line.
define measure_session
@mkdir -p $(dir $(2))
@rm -f $(2)
@echo "measure: $(notdir $(basename $(2)))"
@$(KIT_ENVIRONMENT) MEASURE_LIMITS=$(MEASURE_LIMITS) MEASURE_PART=$(2) $(3) \
  timeout $(MEASURE_TIMEOUT) $(LAYOUT) -log $(basename $(2)).log flow/measure/$(1).tcl > /dev/null 2>&1 || true
@$(CHECK_LAYOUT_LOG) $(basename $(2)).log > /dev/null 2>&1 || { test ! -s $(2) || \
  sed -i '$$ i FAIL log/$(notdir $(basename $(2))): the log names a constraint that matched nothing or an error, see $(basename $(2)).log.faults' $(2); }

endef

COLLECT = python3 flow/measure/collect.py

.PHONY: measure measure-ir measure-power flat-timing measure-faults measure-shift-crossings
.PHONY: measure-clocks-fcle_port measure-clocks-zinnia_fcle measure-floorplan-fcle_port measure-floorplan-zinnia_fcle
.PHONY: measure-vt-fcle_port measure-vt-zinnia_fcle

# PREPARED VIEWS
ifneq ($(STAGE),final)
$(MEASURE_DIR)/fcle_port.v $(MEASURE_DIR)/fcle_port.spef &: $(BUILD)/fcle_port/$(STAGE).odb flow/measure/prepare.tcl
	@mkdir -p $(MEASURE_DIR)
	@echo "measure: views of fcle_port at $(STAGE)"
	@$(KIT_ENVIRONMENT) MEASURE_STAGE=$(STAGE) MEASURE_DB=$< MEASURE_OUT=$(MEASURE_DIR)/fcle_port \
	  LIB_FILES="$(SS_LIBS)" ADDITIONAL_LEFS= ADDITIONAL_LIBS= \
	  $(LAYOUT) -log $(MEASURE_DIR)/prepare_fcle_port.log flow/measure/prepare.tcl > /dev/null 2>&1 \
	  || { tail -20 $(MEASURE_DIR)/prepare_fcle_port.log; exit 1; }

$(MEASURE_DIR)/zinnia_fcle.v $(MEASURE_DIR)/zinnia_fcle.spef &: $(BUILD)/zinnia_fcle/$(STAGE).odb flow/measure/prepare.tcl
	@mkdir -p $(MEASURE_DIR)
	@echo "measure: views of zinnia_fcle at $(STAGE)"
	@$(KIT_ENVIRONMENT) MEASURE_STAGE=$(STAGE) MEASURE_DB=$< MEASURE_OUT=$(MEASURE_DIR)/zinnia_fcle \
	  LIB_FILES="$(SS_LIBS)" ADDITIONAL_LEFS="$(SRAM_LEF) $(PORT_VIEWS)/fcle_port.lef" \
	  ADDITIONAL_LIBS="$(SRAM_LIB) $(PORT_VIEWS)/fcle_port_slow.lib" \
	  $(LAYOUT) -log $(MEASURE_DIR)/prepare_zinnia_fcle.log flow/measure/prepare.tcl > /dev/null 2>&1 \
	  || { tail -20 $(MEASURE_DIR)/prepare_zinnia_fcle.log; exit 1; }
endif

# CLOCKS
clock_parts = $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/parts/clocks_$(1)_$(mode)_$(corner).part))

define clock_session
$(call measure_session,clocks,$(MEASURE_DIR)/parts/clocks_$(1)_$(2)_$(3).part,$(call level_environment,$(1)) \
  MEASURE_MODE=$(2) MEASURE_CORNER=$(3) SDC_FILE=$(MEASURE_SDC_DIR)/$(1)_$(2).sdc LIB_FILES="$(call corner_libs_of,$(3))")
endef

measure-clocks-fcle_port: $(call level_views,fcle_port)
	$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(call clock_session,fcle_port,$(mode),$(corner))))
	@$(COLLECT) $(MEASURE_DIR)/clocks_fcle_port.txt "Clocks of fcle_port at $(STAGE)" $(call clock_parts,fcle_port)

measure-clocks-zinnia_fcle: $(call level_views,zinnia_fcle)
	$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(call clock_session,zinnia_fcle,$(mode),$(corner))))
	@$(COLLECT) $(MEASURE_DIR)/clocks_zinnia_fcle.txt "Clocks of zinnia_fcle with four fcle_port, flat, at $(STAGE)" \
	  $(call clock_parts,zinnia_fcle)

# FLOORPLAN
define floorplan_rule
measure-floorplan-$(1): $(BUILD)/$(1)/$(FLOORPLAN_STAGE).odb
	$$(call measure_session,floorplan,$(MEASURE)/parts/floorplan_$(1).part,MEASURE_LEVEL=$(1) MEASURE_DB=$$<)
	@$(COLLECT) $(MEASURE)/floorplan_$(1).txt "Floorplan of $(1) at $(FLOORPLAN_STAGE)" $(MEASURE)/parts/floorplan_$(1).part
endef
$(foreach level,fcle_port zinnia_fcle,$(eval $(call floorplan_rule,$(level))))

# SLVT SHARE
measure-vt-fcle_port: $(BUILD)/fcle_port/$(STAGE).odb
	$(call measure_session,vt,$(MEASURE_DIR)/parts/vt_fcle_port.part,MEASURE_LEVEL=fcle_port MEASURE_DB=$<)
	@$(COLLECT) $(MEASURE_DIR)/vt_fcle_port.txt "SLVT share of fcle_port at $(STAGE)" $(MEASURE_DIR)/parts/vt_fcle_port.part

measure-vt-zinnia_fcle: $(BUILD)/zinnia_fcle/$(STAGE).odb $(BUILD)/fcle_port/$(STAGE).odb
	$(call measure_session,vt,$(MEASURE_DIR)/parts/vt_port_count.part,MEASURE_LEVEL=fcle_port MEASURE_DB=$(BUILD)/fcle_port/$(STAGE).odb)
	$(call measure_session,vt,$(MEASURE_DIR)/parts/vt_zinnia_fcle.part,MEASURE_LEVEL=zinnia_fcle MEASURE_DB=$< \
	  MEASURE_PORT_COUNT=$(MEASURE_DIR)/parts/vt_port_count.part)
	@$(COLLECT) $(MEASURE_DIR)/vt_zinnia_fcle.txt "SLVT share of zinnia_fcle at $(STAGE)" $(MEASURE_DIR)/parts/vt_zinnia_fcle.part

# STATIC IR DROP
measure-ir:
	@mkdir -p $(MEASURE)
	@python3 flow/measure/ir_share.py $(MEASURE_LIMITS) $(SIGNOFF_RUNS)/fcle_port $(SIGNOFF_RUNS)/zinnia_fcle \
	  $(MEASURE)/parts/ir.part
	@$(COLLECT) $(MEASURE)/ir.txt "Static IR drop shares from $(SIGNOFF_RUNS)" $(MEASURE)/parts/ir.part

# SRAM POWER SHARE
# The SRAMs' part of the top's sign-off power on the workload, for the run
# record; it fails only when the report can't be read.
measure-power:
	@mkdir -p $(MEASURE)
	@python3 flow/measure/power_share.py $(SIGNOFF_RUNS)/zinnia_fcle/power/instances.tsv $(MEASURE)/power_share.txt

# FLAT TIMING
flat_parts = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(foreach view,flat fcle_port zinnia_fcle,$(MEASURE_DIR)/parts/timing_$(view)_$(mode)_$(corner).part)))

define timing_sessions
$(call measure_session,flat_timing,$(MEASURE_DIR)/parts/timing_flat_$(1)_$(2).part,$(call level_environment,zinnia_fcle) \
  MEASURE_MODE=$(1) MEASURE_CORNER=$(2) SDC_FILE=constraints/zinnia_fcle_$(1).sdc LIB_FILES="$(call corner_libs_of,$(2))")
$(call measure_session,flat_timing,$(MEASURE_DIR)/parts/timing_fcle_port_$(1)_$(2).part,$(call level_environment,fcle_port) \
  MEASURE_MODE=$(1) MEASURE_CORNER=$(2) SDC_FILE=constraints/fcle_port_$(1).sdc LIB_FILES="$(call corner_libs_of,$(2))")
$(call measure_session,flat_timing,$(MEASURE_DIR)/parts/timing_zinnia_fcle_$(1)_$(2).part,$(call level_environment,zinnia_fcle) \
  MEASURE_NETLISTS=$(call level_netlist,zinnia_fcle) MEASURE_MODE=$(1) MEASURE_CORNER=$(2) \
  SDC_FILE=constraints/zinnia_fcle_$(1).sdc LIB_FILES="$(call corner_libs_of,$(2))" \
  PORT_LEF=$(PORT_VIEWS)/fcle_port.lef PORT_LIB=$(PORT_VIEWS)/fcle_port_$(2).lib)
endef

flat-timing: $(call level_views,zinnia_fcle)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call timing_sessions,$(mode),$(corner))))
	@python3 flow/measure/compare_timing.py $(MEASURE_DIR)/parts $(MEASURE_DIR)/parts/timing_compare.part \
	  "$(FLAT_MODES)" "$(FLAT_CORNERS)"
	@$(COLLECT) $(MEASURE_DIR)/flat_timing.txt "Flat timing of zinnia_fcle with four fcle_port at $(STAGE)" \
	  $(flat_parts) $(MEASURE_DIR)/parts/timing_compare.part

# SHIFT CROSSINGS
# Not part of measure: the worst hold slack in shift at FF between each port's
# core_clk and lclk registers, both ways, flat and with the port alone, from
# which the top's scan clock lead is set.
measure-shift-crossings: $(call level_views,zinnia_fcle)
	$(call measure_session,shift_crossings,$(MEASURE_DIR)/parts/shift_crossings_flat.part,$(call level_environment,zinnia_fcle) \
	  MEASURE_CORNER=fast SDC_FILE=constraints/zinnia_fcle_shift.sdc LIB_FILES="$(FF_LIBS)")
	$(call measure_session,shift_crossings,$(MEASURE_DIR)/parts/shift_crossings_fcle_port.part,$(call level_environment,fcle_port) \
	  MEASURE_CORNER=fast SDC_FILE=constraints/fcle_port_shift.sdc LIB_FILES="$(FF_LIBS)")
	@$(COLLECT) $(MEASURE_DIR)/shift_crossings.txt "Hold across each port's core and lclk registers in shift at FF, at $(STAGE)" \
	  $(MEASURE_DIR)/parts/shift_crossings_flat.part $(MEASURE_DIR)/parts/shift_crossings_fcle_port.part

# ALL
MEASURE_TARGETS = measure-floorplan-fcle_port measure-floorplan-zinnia_fcle measure-clocks-fcle_port \
  measure-clocks-zinnia_fcle measure-vt-fcle_port measure-vt-zinnia_fcle measure-ir measure-power flat-timing

measure:
	@failed=""; for target in $(MEASURE_TARGETS); do \
	  $(MAKE) --no-print-directory -f flow/measure.mk $$target BUILD=$(BUILD) THREADS=$(THREADS) STAGE=$(STAGE) \
	    || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: failed:$$failed"; exit 1; fi; echo "measure: every target passed"

include flow/measure/faults.mk

# An including Makefile keeps its own first target as the default.
ifneq ($(MEASURE_DEFAULT_GOAL),)
.DEFAULT_GOAL := $(MEASURE_DEFAULT_GOAL)
endif
