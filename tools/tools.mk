# COMMANDS
# Every tool is named here alone, so that another can take a step by a
# change of this folder.
TOOL_THREADS ?= 4
FLOW_HOOKS = $(CURDIR)/tools/hooks
SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(TOOL_THREADS) -exit -no_init -no_splash
SIMULATE = poppy sim
CHECK_LAYOUT_LOG = tools/check_log.sh layout

# SYNTHESIS
# One level at the slow corner, with its gfc64 constraints.
define synthesize
@echo "synthesis: $(LEVEL)"
@mkdir -p $(OUT)
@SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(OUT) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(TOOL_THREADS) \
SYNTH_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(BLACKBOXES)" \
LIB_FILES="$(SS_LIBS)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" DONT_USE_CELLS="$(DONT_USE)" \
$(SYNTHESIZE) > $(OUT)/synth.log 2>&1 || { tail -20 $(OUT)/synth.log; exit 1; }
@tools/check_log.sh synthesis $(OUT)/synth.log
endef

# LAYOUT
# $(call layout,STAGE[,ENVIRONMENT,LOG_SUFFIX]) runs flow/STAGE.tcl under the router.
define layout
@echo "layout: $(LEVEL) $(1)$(3)"
@mkdir -p $(OUT)
@$(2) $(LAYOUT) -log $(OUT)/$(1)$(3).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(OUT)/$(1)$(3).log; exit 1; }
@$(CHECK_LAYOUT_LOG) $(OUT)/$(1)$(3).log
endef

# EQUIVALENCE
# $(call equivalence,NETLIST) proves a netlist of the level against its RTL.
define equivalence
tools/equivalence.sh $(LEVEL) $(1) $(OUT)/equivalence
endef

# NETLIST SIMULATION
# $(call simulate_netlist_bench,FILE_LIST,TOP,INCLUDE_DIR,LOG) runs a
# testbench over netlists in four states from X, logged, and stops it after
# SIMULATE_TIMEOUT seconds. The cell models' timing paths and checks are left
# out, since the netlists carry no delays.
SIMULATE_NETLIST = poppy sim -nospecify --timescale 1ns/1ps
SIMULATE_TIMEOUT ?= 1200
define simulate_netlist_bench
timeout $(SIMULATE_TIMEOUT) $(SIMULATE_NETLIST) --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
  +incdir+$(3) -f $(1) --top $(2) > $(4) 2>&1
endef

# BENCH ON A NETLIST, WITH OR WITHOUT SDF
# $(call simulate_netlist,FILE_LIST,INCLUDE_DIR,TOPS,PLUSARGS[,SDF_FILES,SCOPES]) runs a bench on a
# gate netlist, which starts from X. Without an SDF the cells' paths and checks are off and the run
# has zero delay. Each SDF is annotated in turn with its worst values on every scope, with the
# timing checks off, since an unrepaired hold check would only turn registers to X.
# -sdf_port_wires is needed for the wires between a scope's pins and its cells, which the
# simulator otherwise leaves out and only counts in its annotation summary.
SIMULATE_THREADS ?= $(TOOL_THREADS)
simulator_library = -v $(1)
define simulate_netlist
$(SIMULATE) -f $(1) +incdir+$(2) $(foreach top,$(3),--top $(top)) --timescale 1ns/1ps --threads $(SIMULATE_THREADS) \
$(if $(5),-notimingchecks -sdf_port_wires $(foreach scope,$(6),$(foreach sdf,$(5),-sdf max:$(scope)=$(sdf))),-nospecify) $(4)
endef
