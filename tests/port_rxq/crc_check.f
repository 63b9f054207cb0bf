rtl/common/fcle_pkg.sv
rtl/port/crc32_d64.sv
rtl/port/rx_crc_check.sv
tests/port_rxq/port_rxq_pkg.sv
tests/port_rxq/crc_check_tb.sv
