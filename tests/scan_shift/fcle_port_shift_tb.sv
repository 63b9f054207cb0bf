// Scan shift of the port netlist through its four chains.
module fcle_port_shift_tb;

  logic       scan_clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shifter #(.LEVEL("fcle_port"), .WIDTH(4)) u_shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT MODE
  // As in the shift constraints, scan_clk is also driven on core_clk, lclk64
  // and lclk32. rx_clk stays low, so chain 0 shifts only through its bypass.
  // Resets are held released and every data input low.
  fcle_port u_dut (
    .lclk64      (scan_clk),
    .lclk32      (scan_clk),
    .core_clk    (scan_clk),
    .rx_clk      (1'b0),
    .scan_clk    (scan_clk),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .link_rst_n  (1'b1),
    .rx_rst_n    (1'b1),
    .core_srst_n (1'b1),
    .rx_data     (64'd0),
    .rx_ctrl     (8'd0),
    .pcs_tx_clk  (),
    .tx_data     (),
    .tx_ctrl     (),
    .rxq_valid   (),
    .rxq_ready   (1'b0),
    .rxq_data    (),
    .rxq_sof     (),
    .rxq_eof     (),
    .rxq_half    (),
    .rxq_code    (),
    .rxq_status  (),
    .txq_valid   (1'b0),
    .txq_ready   (),
    .txq_data    (64'd0),
    .txq_sof     (1'b0),
    .txq_eof     (1'b0),
    .txq_half    (1'b0),
    .txq_code    (2'd0),
    .rdy_count   (6'd0),
    .flush_req   (),
    .flush_ack   (1'b0),
    .cfg_req     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (4'd0),
    .cfg_wdata   (16'd0),
    .cfg_ack     (),
    .sts_rdata   ()
  );

endmodule
