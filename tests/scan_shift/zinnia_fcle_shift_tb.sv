// Scan shift of the top netlist, with the port netlist under it, through all twenty chains.
module zinnia_fcle_shift_tb;

  logic        scan_clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  scan_shifter #(.LEVEL("zinnia_fcle"), .WIDTH(20)) u_shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT MODE
  // As in the shift constraints, scan_clk is also driven on lclk64, lclk32
  // and the four receive clocks. core_clk and ring_clk stay low, so the top's
  // chains shift only through its bypasses. Resets are held released and
  // every data input low.
  zinnia_fcle u_dut (
    .core_clk       (1'b0),
    .lclk64         (scan_clk),
    .lclk32         (scan_clk),
    .ring_clk       (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .link_rst_n     (4'hF),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pcs0_rx_clk    (scan_clk),
    .pcs0_rx_rst_n  (1'b1),
    .pcs0_rx_data   (64'd0),
    .pcs0_rx_ctrl   (8'd0),
    .pcs0_tx_clk    (),
    .pcs0_tx_data   (),
    .pcs0_tx_ctrl   (),
    .pcs1_rx_clk    (scan_clk),
    .pcs1_rx_rst_n  (1'b1),
    .pcs1_rx_data   (64'd0),
    .pcs1_rx_ctrl   (8'd0),
    .pcs1_tx_clk    (),
    .pcs1_tx_data   (),
    .pcs1_tx_ctrl   (),
    .pcs2_rx_clk    (scan_clk),
    .pcs2_rx_rst_n  (1'b1),
    .pcs2_rx_data   (64'd0),
    .pcs2_rx_ctrl   (8'd0),
    .pcs2_tx_clk    (),
    .pcs2_tx_data   (),
    .pcs2_tx_ctrl   (),
    .pcs3_rx_clk    (scan_clk),
    .pcs3_rx_rst_n  (1'b1),
    .pcs3_rx_data   (64'd0),
    .pcs3_rx_ctrl   (8'd0),
    .pcs3_tx_clk    (),
    .pcs3_tx_data   (),
    .pcs3_tx_ctrl   (),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tdata   (256'd0),
    .s_axis_tkeep   (32'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tdest   (2'd0),
    .s_axis_tuser   (4'd0),
    .s_axis_room    (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tdest   (),
    .m_axis_tuser   (),
    .ring_in_data   (16'd0),
    .ring_in_start  (1'b0),
    .ring_out_data  (),
    .ring_out_start ()
  );

endmodule
