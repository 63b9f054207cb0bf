rtl/common/sync_bit.sv
rtl/common/sync_bus.sv
rtl/common/reset_sync.sv
rtl/port/cdc_fifo.sv
rtl/port/tx_admit.sv
tests/tx_admit/tx_admit_tb.sv
