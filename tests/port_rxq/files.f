rtl/common/fcle_pkg.sv
rtl/common/sync_bit.sv
rtl/common/sync_bus.sv
rtl/common/reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/clock_or.sv
rtl/common/clock_bypass.sv
tb/models/asap7_clock_cells.sv
rtl/port/crc32_d64.sv
rtl/port/cdc_fifo.sv
rtl/port/rx_align.sv
rtl/port/rx_elastic.sv
rtl/port/rx_crc_check.sv
rtl/port/credit_engine.sv
rtl/port/link_ctrl.sv
rtl/port/tx_framer.sv
rtl/port/port_regs.sv
rtl/port/port_clocking.sv
rtl/port/tx_admit.sv
rtl/port/fcle_port.sv
tests/port_rxq/port_rxq_pkg.sv
tests/port_rxq/peer_model.sv
tests/port_rxq/port_rxq_tb.sv
