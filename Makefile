BUILD ?= build
THREADS ?= 4
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk BUILD=$(BUILD) THREADS=$(THREADS)

.PHONY: help ci ci-flow units check-floorplan-fault check-constraints function-zinnia_fcle function-fcle_port signoff

help:
	@echo "make place-fcle_port, place-zinnia_fcle   flow of a level through global placement"
	@echo "make cts-LEVEL, route-LEVEL, final-LEVEL   flow of a level through a stage"
	@echo "make gds-LEVEL                             a level to GDS, with its hand-off files"
	@echo "make signoff                               both levels to GDS, sign-off and the project's own checks"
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
# Sign-off's function checks of both levels; the port is tested where it stands in the top's bench.
# Mutants repeat the bench many times, so this step takes more cores when it runs alone.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
FUNCTION_THREADS ?= $(THREADS)

function-zinnia_fcle:
	signoff run signoff/zinnia_fcle.toml --only $(SIGNOFF_FUNCTION) -j $(FUNCTION_THREADS) --out $(BUILD)/signoff/zinnia_fcle.function

function-fcle_port:
	signoff run signoff/fcle_port.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/fcle_port.function

# UNIT BENCHES
units:
	sh tests/cdc_fifo/run.sh
	sh tests/credit_engine/run.sh
	sh tests/port_loopback/run.sh
	sh tests/rx_pool/run.sh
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

# The steps run in phases, side by side where they do not depend on each
# other (scripts/signoff_steps.sh).
signoff:
	STEP_LOGS=$(BUILD)/signoff-steps sh scripts/signoff_steps.sh

include flow/netlist_sim.mk
include flow/rate_switch.mk
include flow/measure.mk
include flow/measure/hold_cells.mk
include flow/handoff.mk
