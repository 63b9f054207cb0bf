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
