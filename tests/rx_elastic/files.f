rtl/common/fcle_pkg.sv
rtl/common/reset_sync.sv
tests/cdc_fifo/sync_skew.sv
rtl/port/rx_elastic.sv
tests/rx_elastic/rx_elastic_tb.sv
tests/rx_elastic/rx_elastic_fill_tb.sv
