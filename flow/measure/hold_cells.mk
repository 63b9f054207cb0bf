# HOLD CELLS
# Every hold cell of a level's routed database, traced in each mode at the
# corners where the flow repairs hold, and classed by cause. A level whose
# settings give HOLD_CELL_LIMIT fails above that many hold cells.
HOLD_MODES ?= gfc64 gfc32 shift
HOLD_CORNERS ?= slow fast
HOLD_STAGE_SPEF ?= $(BUILD)/$(1)/$(STAGE).spef

hold_parts = $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(MEASURE_DIR)/parts/hold_cells_$(1)_$(mode)_$(corner).part))
hold_delay_pins = $(shell sed -n 's/^HOLD_DELAY_PINS *= *//p' flow/$(1).mk)
hold_cell_limit = $(shell sed -n 's/^HOLD_CELL_LIMIT *= *//p' flow/$(1).mk)

define hold_session
$(call measure_session,hold_cells,$(MEASURE_DIR)/parts/hold_cells_$(1)_$(2)_$(3).part,MEASURE_LEVEL=$(1) \
  MEASURE_DB=$(BUILD)/$(1)/$(STAGE).odb MEASURE_SPEF=$(call HOLD_STAGE_SPEF,$(1)) MEASURE_MODE=$(2) MEASURE_CORNER=$(3) \
  SDC_FILE=$(MEASURE_SDC_DIR)/$(1)_$(2).sdc LIB_FILES="$(call corner_libs_of,$(3))" SRAM_LIB=$(SRAM_LIB) \
  PORT_LIB=$(PORT_VIEWS)/fcle_port_$(3).lib HOLD_CELLS="$(HOLD_CELLS)" HOLD_DELAY_PINS="$(call hold_delay_pins,$(1))")
endef

define hold_rule
.PHONY: hold-cells-$(1)
hold-cells-$(1): $(BUILD)/$(1)/$(STAGE).odb
	$$(foreach mode,$$(HOLD_MODES),$$(foreach corner,$$(HOLD_CORNERS),$$(call hold_session,$(1),$$(mode),$$(corner))))
	@python3 flow/measure/hold_cells.py $$(if $$(call hold_cell_limit,$(1)),--limit $$(call hold_cell_limit,$(1))) $(1) $(MEASURE_DIR)/parts/hold_cells_$(1).part $$(call hold_parts,$(1))
	@$$(COLLECT) $(MEASURE_DIR)/hold_cells_$(1).txt "Hold cells of $(1) at $(STAGE)" \
	  $$(call hold_parts,$(1)) $(MEASURE_DIR)/parts/hold_cells_$(1).part
endef
$(foreach level,fcle_port zinnia_fcle,$(eval $(call hold_rule,$(level))))

# The limit is seen to fail: the port's own records, counted against a limit
# one below their count, must give a FAIL line and a failing exit.
.PHONY: hold-cells-limit-fault
hold-cells-limit-fault: hold-cells-fcle_port
	@count=$$(sed -n 's/^PASS classed\/fcle_port: \([0-9]*\) hold cells.*/\1/p' $(MEASURE_DIR)/hold_cells_fcle_port.txt); \
	  test -n "$$count" || { echo "hold-cells-limit-fault: no count in $(MEASURE_DIR)/hold_cells_fcle_port.txt"; exit 1; }; \
	  python3 flow/measure/hold_cells.py --limit $$((count - 1)) fcle_port $(MEASURE_DIR)/parts/hold_cells_fault.part \
	    $(call hold_parts,fcle_port); \
	  grep "^FAIL limit/fcle_port: $$count hold cells, limit $$((count - 1))$$" $(MEASURE_DIR)/parts/hold_cells_fault.part \
	    || { echo "hold-cells-limit-fault: the limit did not fail"; exit 1; }; \
	  echo "hold-cells-limit-fault: the limit failed at $$((count - 1)), as it must"
