# FAULTS
# Each measurement must fail on a bad input. A fault target passes only when
# the measurement failed, and failed on the item that the fault breaks.
FAULTS = $(MEASURE)/faults
TIGHT_LIMITS = tests/cases/measure_tight_limits.txt
SUB_MEASURE = $(MAKE) --no-print-directory -f flow/measure.mk BUILD=$(BUILD) THREADS=$(THREADS) MEASURE=$(FAULTS)
FAULT_TARGETS = measure-fault-no-tree measure-fault-skew measure-fault-slew measure-fault-utilization \
  measure-fault-channel measure-fault-vt measure-fault-ir-missing measure-fault-ir-share measure-fault-flat

.PHONY: $(FAULT_TARGETS)

# $(call expect_fail,NAME,COMMAND,REPORT,PATTERN...) runs COMMAND, which must
# fail, and REPORT must hold a line for each PATTERN.
define expect_fail
@mkdir -p $(FAULTS)
@echo "fault: $(1)"
@if $(2) > $(FAULTS)/$(1).log 2>&1; then echo "fault $(1): the measurement passed"; exit 1; fi
@for pattern in $(4); do grep -q "$$pattern" $(3) || { echo "fault $(1): no line '$$pattern' in $(3)"; exit 1; }; done
@echo "fault $(1): failed as it must"
endef

# Placement has no tree: insertion and skew must say so.
measure-fault-no-tree:
	$(call expect_fail,no-tree,$(SUB_MEASURE) measure-clocks-fcle_port STAGE=3_place MEASURE_MODES=gfc64 MEASURE_CORNERS=slow,\
	  $(FAULTS)/3_place/clocks_fcle_port.txt,'^FAIL insertion/.*no tree is built' '^FAIL skew/.*no tree is built')

# Insertion and skew limits of 1 ps on a stage with a tree.
measure-fault-skew:
	$(call expect_fail,skew,$(SUB_MEASURE) measure-clocks-fcle_port STAGE=$(STAGE) MEASURE_LIMITS=$(TIGHT_LIMITS) \
	  MEASURE_MODES=gfc64 MEASURE_CORNERS=slow,$(FAULTS)/$(STAGE)/clocks_fcle_port.txt,\
	  '^FAIL insertion/.*over 1 ps' '^FAIL skew/.*over 1 ps')

# A clock-path slew limit of 1 ps in the SDC.
measure-fault-slew:
	@mkdir -p $(FAULTS)/constraints
	@cp tests/cases/measure_clock_slew.sdc $(FAULTS)/constraints/fcle_port_gfc64.sdc
	$(call expect_fail,slew,$(SUB_MEASURE) measure-clocks-fcle_port STAGE=$(STAGE) MEASURE_SDC_DIR=$(FAULTS)/constraints \
	  MEASURE_MODES=gfc64 MEASURE_CORNERS=slow,$(FAULTS)/$(STAGE)/clocks_fcle_port.txt,\
	  '^FAIL clock_slew/.*over the SDC')

measure-fault-utilization:
	$(call expect_fail,utilization,$(SUB_MEASURE) measure-floorplan-fcle_port MEASURE_LIMITS=$(TIGHT_LIMITS),\
	  $(FAULTS)/floorplan_fcle_port.txt,'^FAIL utilization/fcle_port')

# A copy of the top's floorplan with a pool bank moved out of its column.
measure-fault-channel: $(BUILD)/zinnia_fcle/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(FAULTS)
	@CHECK_DB=$< BAD_DB=$(FAULTS)/moved_sram.odb $(LAYOUT) -log $(FAULTS)/moved_sram.log \
	  tests/cases/measure_moved_sram.tcl > /dev/null 2>&1 || { tail -20 $(FAULTS)/moved_sram.log; exit 1; }
	$(call expect_fail,channel,$(MAKE) --no-print-directory -f flow/measure.mk measure-fault-channel-run,\
	  $(FAULTS)/floorplan_moved_sram.txt,'^FAIL channel/u_rx_pool.u_bank0.u_ram-u_rx_pool.u_bank1.u_ram')

.PHONY: measure-fault-channel-run
measure-fault-channel-run:
	$(call measure_session,floorplan,$(FAULTS)/parts/floorplan_moved_sram.part,MEASURE_LEVEL=zinnia_fcle \
	  MEASURE_DB=$(FAULTS)/moved_sram.odb)
	@$(COLLECT) $(FAULTS)/floorplan_moved_sram.txt "Floorplan of a broken copy of zinnia_fcle" \
	  $(FAULTS)/parts/floorplan_moved_sram.part

measure-fault-vt:
	$(call expect_fail,vt,$(SUB_MEASURE) measure-vt-fcle_port STAGE=$(STAGE) MEASURE_LIMITS=$(TIGHT_LIMITS),\
	  $(FAULTS)/$(STAGE)/vt_fcle_port.txt,'^FAIL slvt/fcle_port')

# Sign-off reports made up for the test: the top's without its figure, then
# both levels over their shares.
FAKE_RUNS = $(FAULTS)/signoff
measure-fault-ir-missing:
	@mkdir -p $(FAKE_RUNS)/missing/fcle_port $(FAKE_RUNS)/missing/zinnia_fcle
	@echo '{"verdict": "FAIL", "figures": {"ir_drop_pct": 0.8}, "checks": {"ir": {"status": "pass"}}}' \
	  > $(FAKE_RUNS)/missing/fcle_port/report.json
	@echo '{"verdict": "FAIL", "figures": {}, "not_run": ["ir"], "checks": {}}' > $(FAKE_RUNS)/missing/zinnia_fcle/report.json
	$(call expect_fail,ir-missing,$(SUB_MEASURE) measure-ir SIGNOFF_RUNS=$(FAKE_RUNS)/missing,\
	  $(FAULTS)/ir.txt,'^FAIL ir/zinnia_fcle: .*no figure' '^FAIL ir/sum')

measure-fault-ir-share:
	@mkdir -p $(FAKE_RUNS)/over/fcle_port $(FAKE_RUNS)/over/zinnia_fcle
	@echo '{"verdict": "FAIL", "figures": {"ir_drop_pct": 1.4}, "checks": {"ir": {"status": "fail"}}}' \
	  > $(FAKE_RUNS)/over/fcle_port/report.json
	@echo '{"verdict": "FAIL", "figures": {"ir_drop_pct": 1.9}, "checks": {"ir": {"status": "pass"}}}' \
	  > $(FAKE_RUNS)/over/zinnia_fcle/report.json
	$(call expect_fail,ir-share,$(SUB_MEASURE) measure-ir SIGNOFF_RUNS=$(FAKE_RUNS)/over,\
	  $(FAULTS)/ir.txt,'^FAIL ir/fcle_port: 1.40%' '^FAIL ir/sum: 3.30%')

# Slack bounds that no layout meets, on one mode and corner.
measure-fault-flat:
	$(call expect_fail,flat,$(SUB_MEASURE) flat-timing STAGE=$(STAGE) MEASURE_LIMITS=$(TIGHT_LIMITS) \
	  FLAT_MODES=gfc64 FLAT_CORNERS=slow,$(FAULTS)/$(STAGE)/flat_timing.txt,'^FAIL setup/.*below' '^FAIL hold/.*below')

measure-faults:
	@passed=0; failed=0; for target in $(FAULT_TARGETS); do \
	  if $(MAKE) --no-print-directory -f flow/measure.mk $$target BUILD=$(BUILD) THREADS=$(THREADS) STAGE=$(STAGE); \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "measure faults: $$passed passed, $$failed failed"; test $$failed -eq 0
