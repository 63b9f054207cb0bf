BUILD ?= build
THREADS ?= 4
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk BUILD=$(BUILD) THREADS=$(THREADS)

.PHONY: help ci ci-flow model units check-floorplan-fault check-constraints function-zinnia_fcle function-fcle_port signoff \
  revision-cases revision-case-run

help:
	@echo "make place-fcle_port, place-zinnia_fcle   flow of a level through global placement"
	@echo "make cts-LEVEL, route-LEVEL, final-LEVEL   flow of a level through a stage"
	@echo "make gds-LEVEL                             a level to GDS, with its hand-off files"
	@echo "make signoff                               release 3.0: both levels to GDS, sign-off and every project check"
	@echo "make revision-cases                        revision 3's new bench runs on release 2.1 (must fail) and revision 3 (must pass)"
	@echo "make reports-LEVEL                         placed timing of every mode at the slow corner"
	@echo "make abstract-fcle_port                    the port's LEF and timing views for the top"
	@echo "make equivalence-LEVEL                     placed netlist against the RTL"
	@echo "make early-LEVEL                           sign-off's early check of a level"
	@echo "make check-floorplan-LEVEL                 floorplan and scan targets of a placed level"
	@echo "make check-floorplan-fault                 the same check on a broken copy, which must fail"
	@echo "make ci-flow                               the flow's part of CI"
	@echo "make handoff                               the hand-off views of both levels in build/handoff"
	@echo "make hold-cells-LEVEL                      hold cells of a routed level by clock, mode and cause"
	@echo "make hold-cells-limit-fault                the hold-cell limit seen to fail one below the port's count"
	@echo "make hold-margin-LEVEL                     hold slack of the flow's wires against sign-off's, by endpoint"
	@echo "make check-constraints                     the constraints note against the SDCs, and on a bad copy"
	@echo "make abstract-compare                      both levels' hand-off LEFs against release 2.0's (ABSTRACT_REFERENCE=DIR: another's)"
	@echo "make abstract-compare-fault                the same comparison on a port LEF with a moved pin, which must fail"
	@echo "make integration-figures                   every figure of the integration notes from one run, with its source"
	@echo "make integration-figures-fault             the same on a copy of the run with one figure removed, which must fail"
	@echo "make eco-LEVEL                             a level's functional ECO with ECO_PATCH=FILE, a git diff of rtl/ and tb/"
	@echo "                                           (ECO_START=FOLDER: the start build, this one by default)"
	@echo "make eco-abstract-fcle_port                the ECO'd port's LEF and timing views for the top's ECO"
	@echo "make eco-equivalence-LEVEL                 the ECO'd netlist against the patched RTL"
	@echo "make eco-picture-LEVEL                     the ECO'd layout, and a picture with its new cells marked"
	@echo "make eco-cones-fault                       the cone comparison on the port's own netlist, which must find a changed gate"
	@echo "make eco-metal-fcle_port                   the port's metal-only ECO of ECO_PATCH on its spare cells, lower layers only"
	@echo "make eco-metal-abstract-fcle_port          its LEF and timing views, and the LEF against the start build's"
	@echo "make eco-metal-picture-fcle_port           the metal-only ECO'd port with the used spares marked"
	@echo "make eco-metal-fault                       the metal-only step on a patch that needs more XOR2 than the port holds, which must fail"
	@echo "make eco-metal-layer-fault                 its layer comparison on a DEF with a moved M4 wire, which must fail"
	@echo "make eco-metal-edit-fault                  the metal-only edit with one pin more than its plan, which must fail"
	@echo "make spare-picture-LEVEL                   the routed level with its spare groups marked"
	@echo "make spares-LEVEL                          spare cells of the routed level by master, with area and power"
	@echo "make eco-unchanged-LEVEL                   a level without a change of its own in the ECO build, its GDS merged anew"
	@echo "make eco-unchanged-compare-LEVEL           that level's DEF against the start build's, comment lines aside"
	@echo "make eco-unchanged-fault                   the same comparison on a DEF with one cell moved, which must fail"
	@echo "make signoff-eco-LEVEL                     sign-off of a level's ECO'd layout"
	@echo "make eco-CHECK                             a project check (scan-shift-LEVEL, measure, handoff, ...) on the ECO'd layouts"

# FLOW STAGES
synth-%:
	$(FLOW) LEVEL=$* synth

floorplan-%:
	$(FLOW) LEVEL=$* floorplan

power_grid-%:
	$(FLOW) LEVEL=$* power_grid

place-%:
	$(FLOW) LEVEL=$* place

cts-%:
	$(FLOW) LEVEL=$* cts

route-%:
	$(FLOW) LEVEL=$* route

final-%:
	$(FLOW) LEVEL=$* final

gds-%:
	$(FLOW) LEVEL=$* gds

reports-%:
	$(FLOW) LEVEL=$* reports

abstract-%:
	$(FLOW) LEVEL=$* abstract

hold-margin-%:
	$(FLOW) LEVEL=$* hold_margin

# CHECKS
equivalence-%:
	$(FLOW) LEVEL=$* equivalence

check-floorplan-%:
	$(FLOW) LEVEL=$* check_floorplan

check-floorplan-fault:
	$(FLOW) LEVEL=fcle_port check_floorplan_fault

early-fcle_port: place-fcle_port
	signoff run -j $(THREADS) signoff/fcle_port.toml --early $(BUILD)/fcle_port/3_place.def

# The top is judged on its synthesized netlist in CI, with the port's placed
# views, since its placed database takes six minutes more to judge. Give
# TOP_EARLY=3_place.def for the placed top.
TOP_EARLY ?= synth.v

early-zinnia_fcle: $(if $(filter synth.v,$(TOP_EARLY)),synth-zinnia_fcle,place-zinnia_fcle)
	signoff run -j $(THREADS) signoff/zinnia_fcle.toml --early $(BUILD)/zinnia_fcle/$(TOP_EARLY)

# CI
# The port through global placement with its checks, the equivalence of the
# placed netlist, sign-off's early check of both levels, and the top through
# global placement with the equivalence of its placed netlist.
ci-flow:
	$(MAKE) --no-print-directory place-fcle_port
	$(MAKE) --no-print-directory check-floorplan-fcle_port
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory equivalence-fcle_port
	$(MAKE) --no-print-directory early-fcle_port
	$(MAKE) --no-print-directory early-zinnia_fcle
	$(MAKE) --no-print-directory place-zinnia_fcle
	$(MAKE) --no-print-directory equivalence-zinnia_fcle

# FUNCTION
# Sign-off's function checks of both levels on the RTL and bench of the
# checkout; the port is tested where it stands in the top's bench.
# Mutants repeat the bench many times, so this step takes more cores when it runs alone.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
FUNCTION_THREADS ?= $(THREADS)

function-zinnia_fcle:
	signoff run signoff/zinnia_fcle.toml --only $(SIGNOFF_FUNCTION) -j $(FUNCTION_THREADS) --out $(BUILD)/signoff/zinnia_fcle.function

function-fcle_port:
	signoff run signoff/fcle_port.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/fcle_port.function

# PROTOCOL MODELS
model:
	$(MAKE) --no-print-directory -f model/model.mk model

# UNIT BENCHES
units:
	sh tests/cdc_fifo/run.sh
	sh tests/credit_engine/run.sh
	sh tests/port_loopback/run.sh
	sh tests/port_gap/run.sh
	sh tests/port_rxq/run.sh
	sh tests/rx_pool/run.sh
	sh tests/rx_elastic/run.sh
	sh tests/tx_admit/run.sh
	sh tests/tx_buffer/run.sh
	sh tests/ring/run.sh

# CONSTRAINTS NOTE
# Every exception in the SDCs stands in the constraints note, in order. The
# check must fail on a copy of an SDC with one exception added.
check-constraints:
	python3 scripts/check_constraints_note.py
	@mkdir -p $(BUILD)
	@python3 scripts/check_constraints_note.py --replace fcle_port_functional.sdc=tests/cases/constraints_extra.sdc \
	  > $(BUILD)/constraints_extra.log; test $$? -eq 1
	@grep -q '^FAIL fcle_port_functional.sdc: line .* set_multicycle_path' $(BUILD)/constraints_extra.log
	@echo "check-constraints: the check failed on the copy with an added exception, as it must"

# CI
# The README's test command. Each step's log is in build/ci/.
CI_STEPS = function-zinnia_fcle function-fcle_port units check-constraints ci-flow

# CI runs alone on the machine, so the mutant step gets twelve cores.
ci:
	FUNCTION_THREADS=12 sh scripts/ci_steps.sh $(CI_STEPS)

picture-%:
	$(FLOW) LEVEL=$* picture

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks of what the command does not measure. Each step
# runs after a failure of another, and the run ends on a count.
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_THREADS ?= 8
SIGNOFF_OPTIONS ?=
signoff-fcle_port: gds-fcle_port abstract-fcle_port
	signoff run signoff/fcle_port.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/fcle_port

signoff-zinnia_fcle: gds-zinnia_fcle
	signoff run signoff/zinnia_fcle.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/zinnia_fcle

# Both levels from a clean checkout, with every project check. The steps run in
# phases, side by side where they do not depend on each other
# (scripts/signoff_steps.sh).
signoff:
	STEP_LOGS=$(BUILD)/signoff-steps sh scripts/signoff_steps.sh

# FUNCTIONAL ECO
# A patch of rtl/ and tb/ (ECO_PATCH, a 'git diff') put into the routed
# levels of a start build (ECO_START, this build by default). The port
# first, whose ECO'd views the top's ECO reads; the ECO'd layouts are in
# $(ECO_BUILD).
ECO_PATCH ?=
ECO_START ?= $(BUILD)
ECO_BUILD ?= $(BUILD)/eco
ECO = $(MAKE) --no-print-directory -f eco/eco.mk BUILD=$(BUILD) THREADS=$(THREADS) \
  ECO_PATCH=$(ECO_PATCH) ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD)
ECO_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk BUILD=$(ECO_BUILD) THREADS=$(THREADS)
PYTHON_EXE ?= python3
ECO_PICTURE_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(ECO_BUILD)/fcle_port/fcle_port.lef

eco-source:
	$(ECO) source

eco-synth-%: eco-source
	$(ECO) LEVEL=$* synth

# The start build's stage databases are taken as built: -o keeps the flow
# from remaking them.
eco-fcle_port eco-zinnia_fcle: eco-%: eco-synth-%
	$(ECO) LEVEL=$* layout
	$(ECO_FLOW) LEVEL=$* -o $(ECO_BUILD)/$*/6_eco.odb final gds

# From the ECO'd port's final database, whichever ECO wrote it: -o keeps
# the flow from remaking the stages before it.
eco-abstract-fcle_port:
	$(ECO_FLOW) LEVEL=fcle_port -o $(ECO_BUILD)/fcle_port/final.def abstract

# Pictures of an ECO'd level: the flow's own, and one with the new cells
# marked. -o keeps the flow from remaking the stages.
eco-picture-%:
	$(ECO_FLOW) LEVEL=$* -o $(ECO_BUILD)/$*/6_eco.odb picture
	$(PYTHON_EXE) eco/picture.py --def $(ECO_BUILD)/$*/final.def --lef $(ECO_PICTURE_LEFS) --out $(ECO_BUILD)/$*/eco_cells.png

eco-equivalence-%:
	$(ECO) LEVEL=$* equivalence

# METAL-ONLY ECO
# The port's patch on its spare cells, with the start build's base layers and
# every layer from V3 up kept (eco/metal.mk). The flow's final and GDS stages
# take the ECO'd database as they take the functional ECO's.
ECO_METAL = $(MAKE) --no-print-directory -f eco/metal.mk BUILD=$(BUILD) THREADS=$(THREADS) \
  ECO_PATCH=$(ECO_PATCH) ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD)

eco-metal-fcle_port: eco-synth-fcle_port
	$(ECO_METAL) LEVEL=fcle_port layout
	$(ECO_FLOW) LEVEL=fcle_port -o $(ECO_BUILD)/fcle_port/6_eco.odb final gds
	$(ECO_METAL) LEVEL=fcle_port compare

# The ECO'd port's views, and its LEF against the start build's, which must
# be equal.
eco-metal-abstract-fcle_port: eco-abstract-fcle_port
	python3 flow/handoff/compare_lef.py --reference $(ECO_START)/fcle_port/fcle_port.lef \
	  --new $(ECO_BUILD)/fcle_port/fcle_port.lef --report $(ECO_BUILD)/fcle_port/reports/metal_lef_compare.txt

eco-metal-picture-fcle_port:
	$(PYTHON_EXE) eco/picture.py --def $(ECO_BUILD)/fcle_port/final.def --lef $(SPARE_LEFS) \
	  --names $$(sed -n 's/^\(pin\|output\) \(spare_[^ ]*\) .*/\2/p' $(ECO_BUILD)/fcle_port/metal.plan | sort -u) \
	  --prefix spare_ --out $(ECO_BUILD)/fcle_port/metal_spares.png

# The step must fail on a patch that needs more of one spare kind than the
# whole port holds, so that it fails wherever the groups stand: the receive
# word register XORed with two rotations of its input, two XOR2 a bit. Its
# sources and synthesis go to a folder of their own.
METAL_FAULT_BUILD = $(BUILD)/eco_capacity_fault
METAL_FAULT_PATCH = eco/faults/metal_capacity.patch
METAL_FAULT_LOG = $(METAL_FAULT_BUILD)/fcle_port/metal_delta.log
eco-metal-fault:
	$(MAKE) --no-print-directory -f eco/eco.mk BUILD=$(BUILD) THREADS=$(THREADS) ECO_PATCH=$(METAL_FAULT_PATCH) \
	  ECO_START=$(ECO_START) ECO_BUILD=$(METAL_FAULT_BUILD) LEVEL=fcle_port synth
	@rm -f $(METAL_FAULT_LOG)
	@! $(MAKE) --no-print-directory -f eco/metal.mk BUILD=$(BUILD) THREADS=$(THREADS) ECO_PATCH=$(METAL_FAULT_PATCH) \
	  ECO_START=$(ECO_START) ECO_BUILD=$(METAL_FAULT_BUILD) LEVEL=fcle_port delta > $(METAL_FAULT_BUILD)/delta.log 2>&1 \
	  || { echo "eco-metal-fault: the step took $(METAL_FAULT_PATCH)"; exit 1; }
	@grep '^metal: capacity: ' $(METAL_FAULT_LOG) \
	  || { echo "eco-metal-fault: the step failed, but not on capacity"; tail -3 $(METAL_FAULT_BUILD)/delta.log; exit 1; }
	@sed -n 's/^metal: capacity: .* the delta needs \([0-9]*\) \([a-z0-9]*\), and the port has \([0-9]*\) free in all$$/\1 \2 \3/p' \
	  $(METAL_FAULT_LOG) | awk '$$1 > $$3 { print "eco-metal-fault: the delta needs " $$1 " " $$2 ", more than the " $$3 \
	  " of the whole port, so the step fails wherever the groups stand, as it must"; found = 1 } END { exit !found }' \
	  || { echo "eco-metal-fault: the step failed on nearby spares alone, not on more than the port holds"; exit 1; }

# The layer comparison on the start DEF with one M4 wire moved. It and the
# edit's check belong to a real metal-only change, so they run with the
# next one and stay out of make signoff.
eco-metal-layer-fault:
	$(ECO_METAL) LEVEL=fcle_port compare-fault

# With ECO_PATCH, after eco-metal-fcle_port.
eco-metal-edit-fault:
	$(ECO_METAL) LEVEL=fcle_port edit-fault

# On the port's own synthesized netlist, with no patch.
eco-cones-fault:
	$(ECO) LEVEL=fcle_port cones-fault

# ECO'D LAYOUTS
# A release made by an ECO runs every check on the layouts in $(ECO_BUILD),
# by the same target with that folder as its build.
ECO_CHECK = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) THREADS=$(THREADS)
ECO_LAYOUTS = $(patsubst $(BUILD)/%,%,$(ECO_BUILD))
ECO_SOURCE = $(ECO_BUILD)/source

# $(call copy_unchanged,FROM,TO,FILES) copies each file whose content
# differs, so that the stages after it see no new date.
define copy_unchanged
@mkdir -p $(2)
@for file in $(3); do \
  test -f $(1)/$$file || { echo "copy: no $(1)/$$file"; exit 1; }; \
  mkdir -p $$(dirname $(2)/$$file); \
  cmp -s $(1)/$$file $(2)/$$file || cp $(1)/$$file $(2)/$$file || exit 1; \
done
endef

# A level without a change of its own: its final files and the flow's clock
# report from the start build, its DEF written anew from the start build's
# final database, and its GDS merged anew with the ECO'd port's.
ECO_UNCHANGED_FILES = synth.v final.v final.spef final.odb reports/clock_latency.txt
eco-unchanged-%:
	$(call copy_unchanged,$(ECO_START)/$*,$(ECO_BUILD)/$*,$(ECO_UNCHANGED_FILES))
	@$(MAKE) --no-print-directory -f eco/eco.mk BUILD=$(BUILD) THREADS=$(THREADS) ECO_PATCH=$(ECO_PATCH) \
	  ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) LEVEL=$* unchanged
	$(ECO_FLOW) LEVEL=$* -o $(ECO_BUILD)/$*/final.def gds

# Sign-off's frozen check neither reads the start build's database nor
# compares a DEF with its own copy, so an unchanged level's DEF is checked
# here against the start build's final DEF.
eco-unchanged-compare-%:
	@$(MAKE) --no-print-directory -f eco/eco.mk BUILD=$(BUILD) THREADS=$(THREADS) \
	  ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) LEVEL=$* unchanged-compare

# The comparison on a copy of the start build's port DEF with one cell moved
# by a site, which must fail on that line.
UNCHANGED_FAULT = $(BUILD)/eco_unchanged_fault
eco-unchanged-fault:
	@mkdir -p $(UNCHANGED_FAULT)
	@awk '/^COMPONENTS / { components = 1 } components && !done && / \+ PLACED \( [0-9]+ [0-9]+ \) / { \
	  match($$0, /\( [0-9]+ [0-9]+ \)/); split(substr($$0, RSTART + 2, RLENGTH - 4), point, " "); \
	  sub(/\( [0-9]+ [0-9]+ \)/, "( " point[1] + 54 " " point[2] " )"); done = 1 } { print }' \
	  $(ECO_START)/fcle_port/final.def > $(UNCHANGED_FAULT)/moved.def
	@! cmp -s $(ECO_START)/fcle_port/final.def $(UNCHANGED_FAULT)/moved.def || { echo "eco-unchanged-fault: no cell to move"; exit 1; }
	@! $(MAKE) --no-print-directory -f eco/eco.mk BUILD=$(BUILD) THREADS=$(THREADS) ECO_START=$(ECO_START) \
	  ECO_BUILD=$(UNCHANGED_FAULT) LEVEL=fcle_port UNCHANGED_DEF=$(UNCHANGED_FAULT)/moved.def unchanged-compare \
	  > $(UNCHANGED_FAULT)/compare.log 2>&1 || { echo "eco-unchanged-fault: the DEF with a moved cell passed"; exit 1; }
	@grep '^unchanged-compare: FAIL .*, lines changed: 1$$' $(UNCHANGED_FAULT)/compare.log \
	  || { echo "eco-unchanged-fault: the comparison failed, but not on the one line"; cat $(UNCHANGED_FAULT)/compare.log; exit 1; }
	@echo "eco-unchanged-fault: the DEF with one cell moved failed on that line, as it must"

# A level's ECO configuration, written for that ECO and kept on the commit of
# the release that ships it (specification, Functional ECO).
signoff-eco-fcle_port signoff-eco-zinnia_fcle: signoff-eco-%:
	signoff run signoff/$*-eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) --out $(ECO_BUILD)/signoff/$*

ECO_CHECKS = scan-shift-fcle_port scan-shift-zinnia_fcle four-state-fcle_port four-state-zinnia_fcle \
  hold-cells-fcle_port hold-cells-zinnia_fcle hold-cells-limit-fault spares-fcle_port spares-zinnia_fcle \
  spare-picture-fcle_port spare-picture-zinnia_fcle
$(addprefix eco-,$(ECO_CHECKS)): eco-%:
	$(ECO_CHECK) $*

# The top runs in RTL around the port's netlist, so it takes the patched
# sources.
ECO_RTL_TOP = $(ECO_SOURCE)/rtl/common/fcle_pkg.sv \
  $(filter-out %/fcle_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv))) $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv))
ECO_BENCH = $(ECO_SOURCE)/tb/fcle_model.sv $(filter-out %/fcle_model.sv,$(sort $(wildcard $(ECO_SOURCE)/tb/*.sv))) \
  tests/rate_switch/rate_switch_monitor.sv

eco-rate-switch eco-rate-switch-sdf: eco-%:
	@test -f $(ECO_SOURCE)/patched || { echo "$@: no patched sources in $(ECO_SOURCE), run make eco-source"; exit 1; }
	$(ECO_CHECK) $* RATE_SWITCH_RTL="$(ECO_RTL_TOP)" RATE_SWITCH_BENCH="$(ECO_BENCH)"

# The ECO changes no floorplan, so the floorplan measurements read the start
# build's, through a link beside each ECO'd database.
eco-measure:
	@for level in fcle_port zinnia_fcle; do \
	  mkdir -p $(ECO_BUILD)/$$level; \
	  ln -sfn $$(realpath --relative-to=$(ECO_BUILD)/$$level $(ECO_START)/$$level/1_floorplan.odb) \
	    $(ECO_BUILD)/$$level/1_floorplan.odb || exit 1; \
	done
	$(ECO_CHECK) measure

# The release's hand-off comes from the ECO'd layouts alone, so the folder
# is built anew.
eco-handoff:
	rm -rf $(BUILD)/handoff $(BUILD)/handoff_work
	$(ECO_CHECK) handoff HANDOFF=$(BUILD)/handoff

# The start build's hand-off LEFs, which the ECO'd levels' LEFs must equal.
ECO_REFERENCE = $(BUILD)/handoff_start
eco-reference-lefs:
	$(MAKE) --no-print-directory -f flow/handoff.mk BUILD=$(ECO_START) THREADS=$(THREADS) HANDOFF=$(ECO_REFERENCE) \
	  $(ECO_REFERENCE)/lef/fcle_port.lef $(ECO_REFERENCE)/lef/zinnia_fcle.lef

eco-abstract-compare:
	$(ECO_CHECK) abstract-compare HANDOFF=$(BUILD)/handoff ABSTRACT_REFERENCE=$(ECO_REFERENCE)/lef

eco-abstract-compare-fault:
	$(ECO_CHECK) abstract-compare-fault HANDOFF=$(BUILD)/handoff

eco-integration-figures eco-integration-figures-fault: eco-%:
	$(MAKE) --no-print-directory $* FIGURES_LAYOUTS=$(ECO_LAYOUTS)

# INTEGRATION NOTES
# Every figure of the integration notes, read from one run's build folder
# with the file that gives it. FIGURES_BUILD is the run that is read, and
# FIGURES_LAYOUTS the folder under it that holds the layouts, their sign-off
# runs and measurements (eco in the runs of releases 1.2 and 2.1). Output
# stays in BUILD.
FIGURES_BUILD ?= $(BUILD)
FIGURES_LAYOUTS ?= .
FIGURES_REPORT = $(BUILD)/integration_figures.txt
integration_figures = python3 scripts/integration_figures.py --build $(1) --layouts $(FIGURES_LAYOUTS)

integration-figures:
	@mkdir -p $(BUILD)
	@$(call integration_figures,$(FIGURES_BUILD)) > $(FIGURES_REPORT); status=$$?; cat $(FIGURES_REPORT); exit $$status

# A copy of the run, linked but for the top's sign-off report, from which the
# mean arrival of ring_clk at TT is removed. The script must fail on that row
# alone and print no value for it.
FIGURES_FAULT = $(BUILD)/integration_fault
FIGURES_FAULT_ROOT = $(FIGURES_FAULT)/$(FIGURES_LAYOUTS)
FIGURES_SOURCE_ROOT = $(abspath $(FIGURES_BUILD)/$(FIGURES_LAYOUTS))
FIGURES_REMOVED = clock_arrival_ring_clk_gfc64_TT_ns

integration-figures-fault:
	@rm -rf $(FIGURES_FAULT)
	@mkdir -p $(FIGURES_FAULT_ROOT)/signoff/zinnia_fcle
	@ln -s $(abspath $(FIGURES_BUILD))/handoff $(FIGURES_FAULT)/handoff
	@for entry in measure scan_shift rate_switch zinnia_fcle signoff/fcle_port signoff/zinnia_fcle/layout; do \
	  ln -s $(FIGURES_SOURCE_ROOT)/$$entry $(FIGURES_FAULT_ROOT)/$$entry || exit 1; done
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"][sys.argv[3]]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(FIGURES_SOURCE_ROOT)/signoff/zinnia_fcle/report.json \
	  $(FIGURES_FAULT_ROOT)/signoff/zinnia_fcle/report.json $(FIGURES_REMOVED)
	@$(call integration_figures,$(FIGURES_BUILD)) > $(FIGURES_FAULT)/good.txt; \
	$(call integration_figures,$(FIGURES_FAULT)) > $(FIGURES_FAULT)/bad.txt \
	  && { echo "integration-figures-fault: the copy without $(FIGURES_REMOVED) passed"; exit 1; }; \
	grep '^FAIL .*/ mean arrival, ring_clk: .*no figure $(FIGURES_REMOVED)' $(FIGURES_FAULT)/bad.txt \
	  || { echo "integration-figures-fault: no FAIL for $(FIGURES_REMOVED), see $(FIGURES_FAULT)/bad.txt"; exit 1; }; \
	! grep -q '^  mean arrival, ring_clk:' $(FIGURES_FAULT)/bad.txt \
	  || { echo "integration-figures-fault: a value was printed for the row without its figure"; exit 1; }; \
	test $$(grep -c '^FAIL' $(FIGURES_FAULT)/bad.txt) -eq $$(( $$(grep -c '^FAIL' $(FIGURES_FAULT)/good.txt) + 1 )) \
	  || { echo "integration-figures-fault: other rows failed too, see $(FIGURES_FAULT)/bad.txt"; exit 1; }
	@echo "integration-figures-fault: the copy without $(FIGURES_REMOVED) failed on that row alone, as it must"

# SPARE CELLS
# The spare groups marked on a level's final DEF, and their count, area,
# leakage and flop power, with the power from the level's sign-off run on
# the same layout (SIGNOFF_RUNS, as for the SRAMs' share).
SPARE_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(BUILD)/fcle_port/fcle_port.lef

spare-picture-%:
	$(PYTHON_EXE) eco/picture.py --def $(BUILD)/$*/final.def --lef $(SPARE_LEFS) --prefix spare_ --out $(BUILD)/$*/spares.png

spares-%:
	@mkdir -p $(BUILD)/$*/reports
	$(PYTHON_EXE) scripts/spare_report.py --level $* --def $(BUILD)/$*/final.def --lef $(SPARE_LEFS) \
	  --netlist $(BUILD)/$*/final.v --power $(SIGNOFF_RUNS)/$*/power/instances.tsv --lib $(TT_LIBS) \
	  --flop $(SPARE_FLOP) --tree-cells $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) --out $(BUILD)/$*/reports/spares.txt

# The groups as placed on a level's DEF: every register within the reach,
# no group without a register in it, the share, and release 1.2's ECO and
# D-1's delta on the groups near them. SPARE_GRID_STAGE=3_place.def checks
# the placement.
SPARE_GRID_STAGE ?= final.def
spare_grid = $(PYTHON_EXE) scripts/spare_grid.py --placed --lef $(SPARE_LEFS)

spare-grid-%:
	@mkdir -p $(BUILD)/$*/reports
	@$(spare_grid) --level $* --def $(BUILD)/$*/$(SPARE_GRID_STAGE) > $(BUILD)/$*/reports/spare_grid.txt; \
	status=$$?; cat $(BUILD)/$*/reports/spare_grid.txt; exit $$status

# Four bad inputs from the port's DEF, each of which must fail on its own
# item: a reach 1 um under the worst register's distance, a copy without the
# spare NOR2s, which release 1.2's ECO and D-1's delta both need, a copy
# with group 0 moved 200 um off the core, and a copy with groups 0 to 7
# alone.
SPARE_FAULT = $(BUILD)/spare_grid_fault
SPARE_FAULT_DEF = $(BUILD)/fcle_port/$(SPARE_GRID_STAGE)
spare-grid-fault:
	@rm -rf $(SPARE_FAULT) && mkdir -p $(SPARE_FAULT)
	@$(spare_grid) --level fcle_port --def $(SPARE_FAULT_DEF) > $(SPARE_FAULT)/good.txt \
	  || { echo "spare-grid-fault: the port's own DEF fails, see $(SPARE_FAULT)/good.txt"; exit 1; }
	@worst=$$(sed -n 's/.* worst \([0-9.]*\) um (.*/\1/p' $(SPARE_FAULT)/good.txt | head -1); \
	test -n "$$worst" || { echo "spare-grid-fault: no worst register in $(SPARE_FAULT)/good.txt"; exit 1; }; \
	reach=$$(python3 -c "print($$worst - 1)"); \
	! $(spare_grid) --level fcle_port --def $(SPARE_FAULT_DEF) --reach $$reach > $(SPARE_FAULT)/reach.txt \
	  || { echo "spare-grid-fault: a reach of $$reach um passed"; exit 1; }; \
	grep '^FAIL reach: ' $(SPARE_FAULT)/reach.txt \
	  || { echo "spare-grid-fault: no FAIL reach at $$reach um"; exit 1; }
	@sed '/^ *- spare_[0-9]*_nor2_/d' $(SPARE_FAULT_DEF) > $(SPARE_FAULT)/no_nor2.def
	@! $(spare_grid) --level fcle_port --def $(SPARE_FAULT)/no_nor2.def > $(SPARE_FAULT)/no_nor2.txt \
	  || { echo "spare-grid-fault: the copy without NOR2s passed"; exit 1; }
	@grep "^FAIL release 1.2's ECO.*NOR2" $(SPARE_FAULT)/no_nor2.txt && grep "^FAIL D-1's delta.*NOR2" $(SPARE_FAULT)/no_nor2.txt \
	  || { echo "spare-grid-fault: the copy without NOR2s failed, but not on NOR2"; exit 1; }
	@sed -E '/^ *- spare_0_/s/\( -?[0-9]+ -?[0-9]+ \)/( -200000 -200000 )/' $(SPARE_FAULT_DEF) > $(SPARE_FAULT)/far_group.def
	@! $(spare_grid) --level fcle_port --def $(SPARE_FAULT)/far_group.def > $(SPARE_FAULT)/far_group.txt \
	  || { echo "spare-grid-fault: the copy with spare_0 off the core passed"; exit 1; }
	@grep '^FAIL lonely: 1 group with .*(spare_0)' $(SPARE_FAULT)/far_group.txt \
	  || { echo "spare-grid-fault: the copy with spare_0 off the core failed, but not on spare_0"; exit 1; }
	@sed '/^ *- spare_\([89]\|[1-9][0-9]\)_/d' $(SPARE_FAULT_DEF) > $(SPARE_FAULT)/eight_groups.def
	@! $(spare_grid) --level fcle_port --def $(SPARE_FAULT)/eight_groups.def > $(SPARE_FAULT)/eight_groups.txt \
	  || { echo "spare-grid-fault: the copy with eight groups passed"; exit 1; }
	@grep '^FAIL share: ' $(SPARE_FAULT)/eight_groups.txt \
	  || { echo "spare-grid-fault: the copy with eight groups failed, but not on the share"; exit 1; }
	@echo "spare-grid-fault: the check failed on the short reach, the missing NOR2s, the far group and the low share, as it must"

include flow/netlist_sim.mk
include flow/rate_switch.mk
include flow/measure.mk
include flow/measure/hold_cells.mk
include flow/handoff.mk

# REVISION CASES
# Revision 3's new bench runs on release 2.1 and on revision 3, in RTL and
# with each one's port netlists, in one table (scripts/revision_cases.sh).
# REVISION_PORT names a finished port build to read in place of this
# checkout's. The section follows the includes, since the rule of a run needs
# CELL_WRAPPERS.
revision-cases:
	BUILD=$(BUILD) THREADS=$(THREADS) MAKE="$(MAKE)" sh scripts/revision_cases.sh

# One run of the script, from CASE_DIR/files.f. A netlist run takes the kit's
# cell models in front of it. The status is left in CASE_DIR/status.
CASE_TIMEOUT ?= 1800
revision-case-run: TOOL_THREADS = $(THREADS)
revision-case-run: $(CELL_WRAPPERS)
	@printf '%s\n' $(if $(CASE_NETLIST),$(foreach file,$(KIT_CELL_MODELS) $(CELL_WRAPPERS),'$(call simulator_library,$(file))')) \
	  > $(CASE_DIR)/run.f
	@cat $(CASE_DIR)/files.f >> $(CASE_DIR)/run.f
	@timeout $(CASE_TIMEOUT) $(call simulate_netlist,$(CASE_DIR)/run.f,$(CASE_DIR),$(CASE_TOP),$(CASE_ARGUMENTS)) \
	  > $(CASE_DIR)/sim.log 2>&1; echo $$? > $(CASE_DIR)/status
