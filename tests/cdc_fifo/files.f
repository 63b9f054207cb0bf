rtl/common/reset_sync.sv
tests/cdc_fifo/sync_skew.sv
rtl/port/cdc_fifo.sv
tests/cdc_fifo/cdc_fifo_tb.sv
