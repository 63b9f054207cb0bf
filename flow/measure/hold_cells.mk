# HOLD CELLS
# Every hold cell of a level's routed database, traced in each mode at the
# corners where the flow repairs hold, and classed by cause.
HOLD_MODES ?= gfc64 gfc32 shift
HOLD_CORNERS ?= slow fast
HOLD_STAGE_SPEF ?= $(BUILD)/$(1)/$(STAGE).spef

hold_parts = $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(MEASURE_DIR)/parts/hold_cells_$(1)_$(mode)_$(corner).part))
hold_delay_pins = $(shell sed -n 's/^HOLD_DELAY_PINS *= *//p' flow/$(1).mk)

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
	@python3 flow/measure/hold_cells.py $(1) $(MEASURE_DIR)/parts/hold_cells_$(1).part $$(call hold_parts,$(1))
	@$$(COLLECT) $(MEASURE_DIR)/hold_cells_$(1).txt "Hold cells of $(1) at $(STAGE)" \
	  $$(call hold_parts,$(1)) $(MEASURE_DIR)/parts/hold_cells_$(1).part
endef
$(foreach level,fcle_port zinnia_fcle,$(eval $(call hold_rule,$(level))))
