rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/common/sync_bus.sv
rtl/port/cdc_fifo.sv
tests/cdc_fifo/cdc_fifo_tb.sv
