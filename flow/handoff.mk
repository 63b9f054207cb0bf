# HAND-OFF VIEWS
# The hand-off files of both levels, taken from the final databases
# that make gds-LEVEL leaves. No layout stage runs here: a missing database
# stops the target. The including makefile keeps its own default goal.
HANDOFF_GOAL := $(.DEFAULT_GOAL)
BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
ifndef TECH_LEF
include flow/platform.mk
endif
ifndef LAYOUT
include tools/tools.mk
endif

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_LEVELS = fcle_port zinnia_fcle
HANDOFF_CORNERS = slow typical fast
PORT_VIEW_MODES = gfc64 gfc32 shift
TOP_VIEW_MODES = functional shift
PORT_DB = $(BUILD)/fcle_port

handoff_corner_libs = $(if $(filter slow,$(1)),$(SS_LIBS),$(if $(filter typical,$(1)),$(TT_LIBS),$(FF_LIBS)))

# FILES
# Paths inside $(HANDOFF). The port's corner views without a mode are the
# ones that the top's flow reads, copied as they are.
HANDOFF_SDCS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,gfc64 gfc32 shift functional views_gfc64 views_gfc32 \
  views_shift views_functional,$(level)_$(mode).sdc)) fcle_port_views.sdc
HANDOFF_FILES = README.rst \
  $(foreach level,$(HANDOFF_LEVELS),gds/$(level).gds lef/$(level).lef verilog/$(level).v verilog/$(level)_pg.v \
    spef/$(level).spef) \
  $(foreach corner,$(HANDOFF_CORNERS),lib/fcle_port_$(corner).lib \
    $(foreach mode,$(PORT_VIEW_MODES),lib/fcle_port_$(mode)_$(corner).lib) \
    $(foreach mode,$(TOP_VIEW_MODES),lib/zinnia_fcle_$(mode)_$(corner).lib)) \
  $(addprefix sdc/,$(HANDOFF_SDCS)) logs/rate_switch.log logs/rate_switch_sdf.log
HANDOFF_SAME_ARCS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/zinnia_fcle/same_arcs_$(corner).txt)
HANDOFF_ASIDE = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/zinnia_fcle/zinnia_fcle_gfc32_$(corner).lib)

.PHONY: handoff handoff-fault

handoff: $(HANDOFF)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_SAME_ARCS) flow/handoff/manifest.py
	@$(PYTHON) flow/handoff/manifest.py --folder $(HANDOFF) --out $@ $(HANDOFF_FILES)

# COPIES
$(HANDOFF)/README.rst: flow/handoff/README.rst
	@mkdir -p $(dir $@)
	cp $< $@

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/gds/$(level).gds): $(HANDOFF)/gds/%.gds: $(BUILD)/%/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/verilog/$(level).v): $(HANDOFF)/verilog/%.v: $(BUILD)/%/final.v
	@mkdir -p $(dir $@)
	cp $< $@

# The kit has one set of extraction rules for every corner, so each level
# has one SPEF.
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/spef/$(level).spef): $(HANDOFF)/spef/%.spef: $(BUILD)/%/final.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/lef/fcle_port.lef: $(PORT_DB)/fcle_port.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/fcle_port_$(corner).lib): $(HANDOFF)/lib/%.lib: $(PORT_DB)/%.lib
	@mkdir -p $(dir $@)
	cp $< $@

$(addprefix $(HANDOFF)/sdc/,$(HANDOFF_SDCS)): $(HANDOFF)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(addprefix $(HANDOFF)/logs/,rate_switch.log rate_switch_sdf.log): $(HANDOFF)/logs/%.log: $(BUILD)/rate_switch/%_run.log
	@mkdir -p $(dir $@)
	cp $< $@

# SESSION SETTINGS
# $(call handoff_environment,LEVEL,CORNER) gives a session the kit at that
# corner; the top reads the SRAM and the port's own views of the corner.
handoff_environment = DESIGN_NAME=$(1) RESULTS_DIR=$(HANDOFF_WORK)/$(1) REPORTS_DIR=$(HANDOFF_WORK)/$(1) \
  TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" LIB_FILES="$(call handoff_corner_libs,$(2))" \
  ADDITIONAL_LEFS="$(if $(filter zinnia_fcle,$(1)),$(SRAM_LEF) $(PORT_DB)/fcle_port.lef)" \
  ADDITIONAL_LIBS="$(if $(filter zinnia_fcle,$(1)),$(SRAM_LIB) $(PORT_DB)/fcle_port_$(2).lib)" \
  DONT_USE_CELLS="$(DONT_USE)" SET_RC_TCL=$(RC_TCL) HANDOFF_DB=$(BUILD)/$(1)/final.odb

handoff_level_inputs = $(BUILD)/$(1)/final.odb $(if $(filter zinnia_fcle,$(1)),$(PORT_DB)/fcle_port.lef)

# TIMING VIEWS
# $(call handoff_view,LEVEL,NAME,MODE,CORNER,FILE) writes one view in a
# session of its own, from the level's view constraints of the mode and its
# extracted parasitics.
define handoff_view
$(5): OUT = $(HANDOFF_WORK)/$(1)
$(5): LEVEL = $(1)
$(5): $(call handoff_level_inputs,$(1)) $(BUILD)/$(1)/final.spef \
  $(if $(filter zinnia_fcle,$(1)),$(PORT_DB)/fcle_port_$(4).lib) \
  constraints/$(1)_views_$(3).sdc $(wildcard constraints/$(1)_views_functional.sdc) flow/handoff/views.tcl
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)/$(1)/handoff
	$$(call layout,handoff/views,$(call handoff_environment,$(1),$(4)) SDC_FILE=constraints/$(1)_views_$(3).sdc \
	  HANDOFF_SPEF=$(BUILD)/$(1)/final.spef HANDOFF_LIBRARY=$(1)_$(2)_$(4) HANDOFF_LIB=$$@,_$(2)_$(4))
	@grep -h '^handoff:' $(HANDOFF_WORK)/$(1)/handoff/views_$(2)_$(4).log
endef

# The port's modes differ in their arcs: the idle line clock's gate is held
# closed in gfc64 and gfc32, and every register takes scan_clk in shift.
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(PORT_VIEW_MODES),$(eval \
  $(call handoff_view,fcle_port,$(mode),$(mode),$(corner),$(HANDOFF)/lib/fcle_port_$(mode)_$(corner).lib))))

# At the top gfc64 and gfc32 give the same arcs, since the port's views
# hold both line clocks, so one functional view serves both. The gfc32 view
# is written aside and must match it.
$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_view,zinnia_fcle,functional,gfc64,$(corner),$(HANDOFF)/lib/zinnia_fcle_functional_$(corner).lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_view,zinnia_fcle,gfc32,gfc32,$(corner),$(HANDOFF_WORK)/zinnia_fcle/zinnia_fcle_gfc32_$(corner).lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(call handoff_view,zinnia_fcle,shift,shift,$(corner),$(HANDOFF)/lib/zinnia_fcle_shift_$(corner).lib)))

$(HANDOFF_WORK)/zinnia_fcle/same_arcs_%.txt: $(HANDOFF)/lib/zinnia_fcle_functional_%.lib \
  $(HANDOFF_WORK)/zinnia_fcle/zinnia_fcle_gfc32_%.lib flow/handoff/same_arcs.py
	@$(PYTHON) flow/handoff/same_arcs.py $(word 1,$^) $(word 2,$^) > $@.log || { cat $@.log; exit 1; }
	@mv $@.log $@
	@cat $@

# ABSTRACTS AND NETLISTS WITH SUPPLY PINS
# The top's LEF is written here, with the netlist; the port's LEF is the one
# that its own flow wrote for the top. The floorplan puts the top's pins on
# M6 at the west and east edges and on M7 at the south edge, and the LEF must
# show each one where the routed DEF has it.
$(HANDOFF)/verilog/fcle_port_pg.v: OUT = $(HANDOFF_WORK)/fcle_port
$(HANDOFF)/verilog/fcle_port_pg.v: LEVEL = fcle_port
$(HANDOFF)/verilog/fcle_port_pg.v: $(call handoff_level_inputs,fcle_port) flow/handoff/abstract.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/fcle_port/handoff
	$(call layout,handoff/abstract,$(call handoff_environment,fcle_port,slow) HANDOFF_LEF= HANDOFF_PG_NETLIST=$@)

$(HANDOFF)/lef/zinnia_fcle.lef $(HANDOFF)/verilog/zinnia_fcle_pg.v: OUT = $(HANDOFF_WORK)/zinnia_fcle
$(HANDOFF)/lef/zinnia_fcle.lef $(HANDOFF)/verilog/zinnia_fcle_pg.v: LEVEL = zinnia_fcle
$(HANDOFF)/lef/zinnia_fcle.lef $(HANDOFF)/verilog/zinnia_fcle_pg.v &: $(call handoff_level_inputs,zinnia_fcle) \
  $(BUILD)/zinnia_fcle/final.def flow/handoff/abstract.tcl flow/handoff/check_lef.py
	@mkdir -p $(HANDOFF)/lef $(HANDOFF)/verilog $(HANDOFF_WORK)/zinnia_fcle/handoff
	$(call layout,handoff/abstract,$(call handoff_environment,zinnia_fcle,slow) \
	  HANDOFF_LEF=$(HANDOFF)/lef/zinnia_fcle.lef HANDOFF_PG_NETLIST=$(HANDOFF)/verilog/zinnia_fcle_pg.v)
	@$(PYTHON) flow/handoff/check_lef.py --lef $(HANDOFF)/lef/zinnia_fcle.lef --def $(BUILD)/zinnia_fcle/final.def \
	  --macro zinnia_fcle --side-layers M6 --end-layers M7 || { rm -f $(HANDOFF)/lef/zinnia_fcle.lef; exit 1; }

# The session's thread count follows THREADS, as every other tool's does.
$(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF_ASIDE): TOOL_THREADS = $(THREADS)

# FAULTS
# The target must stop on a build folder without final databases, the LEF
# check on a copy of the port's LEF with one pin moved to another layer and
# one taken out, the comparison of the top's views on a changed copy, and
# the manifest on a folder that lacks a view.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-fault: $(HANDOFF)/MANIFEST.txt
	@rm -rf $(HANDOFF_FAULT)
	@mkdir -p $(HANDOFF_FAULT)/empty
	@echo "handoff-fault: make handoff on an empty build folder, which must fail"
	@! $(MAKE) --no-print-directory -f flow/handoff.mk handoff BUILD=$(HANDOFF_FAULT)/empty \
	  HANDOFF=$(HANDOFF_FAULT)/handoff HANDOFF_WORK=$(HANDOFF_FAULT)/work > $(HANDOFF_FAULT)/empty.log 2>&1 \
	  || { echo "handoff-fault: the target passed without databases"; exit 1; }
	@grep -q "No rule to make target '$(HANDOFF_FAULT)/empty/[a-z_]*/final\.[a-z]*'" $(HANDOFF_FAULT)/empty.log \
	  || { echo "handoff-fault: the target failed, but not on a missing database"; cat $(HANDOFF_FAULT)/empty.log; exit 1; }
	@test ! -e $(HANDOFF_FAULT)/handoff/MANIFEST.txt || { echo "handoff-fault: a manifest was written"; exit 1; }
	@grep -o "No rule to make target '[^']*'" $(HANDOFF_FAULT)/empty.log | sed 's/^/handoff-fault: /'
	@echo "handoff-fault: the LEF check on a port LEF with a pin on M5 and one pin missing, which must fail"
	@awk '/^  PIN cfg_ack$$/ {pin = 1} pin && /LAYER M4/ {sub(/M4/, "M5"); pin = 0} {print}' $(PORT_DB)/fcle_port.lef \
	  | awk '/^  PIN cfg_req$$/ {skip = 1} !skip {print} /^  END cfg_req$$/ {skip = 0}' > $(HANDOFF_FAULT)/bad.lef
	@! $(PYTHON) flow/handoff/check_lef.py --lef $(HANDOFF_FAULT)/bad.lef --def $(PORT_DB)/final.def \
	  --macro fcle_port --side-layers M4 --end-layers M5 > $(HANDOFF_FAULT)/bad_lef.log \
	  || { echo "handoff-fault: the LEF check passed the broken LEF"; exit 1; }
	@grep -q '^FAIL pin cfg_ack is on M5' $(HANDOFF_FAULT)/bad_lef.log
	@grep -q '^FAIL pin cfg_req is missing' $(HANDOFF_FAULT)/bad_lef.log
	@grep '^FAIL' $(HANDOFF_FAULT)/bad_lef.log | sed 's/^/handoff-fault: /'
	@echo "handoff-fault: the comparison of the top's views on a copy with one arc's clock renamed and one value moved"
	@sed -e '0,/related_pin : "lclk32"/s//related_pin : "lclk64"/' \
	  -e '0,/values("\([0-9.]*\),/s//values("1\1,/' $(HANDOFF)/lib/zinnia_fcle_functional_slow.lib > $(HANDOFF_FAULT)/bad.lib
	@! $(PYTHON) flow/handoff/same_arcs.py $(HANDOFF)/lib/zinnia_fcle_functional_slow.lib $(HANDOFF_FAULT)/bad.lib \
	  > $(HANDOFF_FAULT)/bad_lib.log || { echo "handoff-fault: the comparison passed the changed view"; exit 1; }
	@test $$(grep -c '^FAIL' $(HANDOFF_FAULT)/bad_lib.log) = 2 \
	  || { echo "handoff-fault: the comparison did not find exactly the two changes"; cat $(HANDOFF_FAULT)/bad_lib.log; exit 1; }
	@grep '^FAIL' $(HANDOFF_FAULT)/bad_lib.log | sed 's/^/handoff-fault: /'
	@echo "handoff-fault: the manifest of a folder that lacks one view, which must fail"
	@! $(PYTHON) flow/handoff/manifest.py --folder $(HANDOFF) --out $(HANDOFF_FAULT)/MANIFEST.txt \
	  $(HANDOFF_FILES) lib/zinnia_fcle_gfc32_slow.lib > $(HANDOFF_FAULT)/manifest.log 2>&1 \
	  || { echo "handoff-fault: the manifest was written without the view"; exit 1; }
	@test ! -e $(HANDOFF_FAULT)/MANIFEST.txt
	@grep -q '^FAIL .*/lib/zinnia_fcle_gfc32_slow.lib is missing' $(HANDOFF_FAULT)/manifest.log
	@grep '^FAIL' $(HANDOFF_FAULT)/manifest.log | sed 's/^/handoff-fault: /'
	@echo "handoff-fault: every fault stopped the hand-off, as it must"

# ABSTRACT AGAINST A RELEASE
# Each level's hand-off LEF against a release's, given as a folder that
# holds fcle_port.lef and zinnia_fcle.lef. Size, pins, pin shapes and pin
# order must be equal, so that the level drops in where the release stood;
# obstructions may differ and are listed. Release 2.0's LEFs are committed,
# since its commit's flow no longer builds from this checkout.
ABSTRACT_REFERENCE ?= flow/handoff/reference/release_2.0
ABSTRACT_COMPARE = $(HANDOFF_WORK)/abstract_compare
.PHONY: abstract-compare abstract-compare-fault
abstract-compare: $(HANDOFF)/lef/fcle_port.lef $(HANDOFF)/lef/zinnia_fcle.lef
	@mkdir -p $(ABSTRACT_COMPARE)
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) flow/handoff/compare_lef.py --reference $(ABSTRACT_REFERENCE)/$$level.lef --new $(HANDOFF)/lef/$$level.lef \
	    --report $(ABSTRACT_COMPARE)/$$level.txt > /dev/null || status=1; \
	  grep -E '^(macro|FAIL|PASS)' $(ABSTRACT_COMPARE)/$$level.txt | sed "s/^/abstract-compare $$level: /"; \
	done; exit $$status

# The comparison of the port's LEF with a copy in which one pin shape has
# moved by one track and the pin order has changed, which must fail.
abstract-compare-fault: $(HANDOFF)/lef/fcle_port.lef
	@mkdir -p $(ABSTRACT_COMPARE)
	@awk '/^  PIN cfg_ack$$/ {pin = 1} pin && /^ +RECT / {$$3 = $$3 + 0.144; $$5 = $$5 + 0.144; pin = 0} {print}' $< \
	  | awk '/^  PIN cfg_ack$$/ {hold = 1} hold {kept = kept $$0 "\n"} !hold {print} \
	    hold && /^  END cfg_ack$$/ {hold = 0} /^  END cfg_addr\[0\]$$/ {printf "%s", kept}' > $(ABSTRACT_COMPARE)/bad.lef
	@! $(PYTHON) flow/handoff/compare_lef.py --reference $< --new $(ABSTRACT_COMPARE)/bad.lef \
	  --report $(ABSTRACT_COMPARE)/bad.txt > /dev/null || { echo "abstract-compare-fault: the broken copy passed"; exit 1; }
	@grep -q '^FAIL pin cfg_ack shapes differ' $(ABSTRACT_COMPARE)/bad.txt
	@grep -q '^FAIL pin order differs' $(ABSTRACT_COMPARE)/bad.txt
	@grep '^FAIL' $(ABSTRACT_COMPARE)/bad.txt | sed 's/^/abstract-compare-fault: /'
	@echo "abstract-compare-fault: the moved pin and the changed order were found, as they must be"

.DEFAULT_GOAL := $(HANDOFF_GOAL)
