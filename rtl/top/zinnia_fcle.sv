// Four-port 64GFC/32GFC Fibre Channel link engine with a shared receive pool.
module zinnia_fcle (
  // CLOCKS
  input  logic         core_clk,
  input  logic         lclk64,
  input  logic         lclk32,
  input  logic         ring_clk,
  input  logic         scan_clk,

  // RESETS
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [3:0]   link_rst_n,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // PCS, PORT 0
  input  logic         pcs0_rx_clk,
  input  logic         pcs0_rx_rst_n,
  input  logic [63:0]  pcs0_rx_data,
  input  logic [7:0]   pcs0_rx_ctrl,
  output logic         pcs0_tx_clk,
  output logic [63:0]  pcs0_tx_data,
  output logic [7:0]   pcs0_tx_ctrl,

  // PCS, PORT 1
  input  logic         pcs1_rx_clk,
  input  logic         pcs1_rx_rst_n,
  input  logic [63:0]  pcs1_rx_data,
  input  logic [7:0]   pcs1_rx_ctrl,
  output logic         pcs1_tx_clk,
  output logic [63:0]  pcs1_tx_data,
  output logic [7:0]   pcs1_tx_ctrl,

  // PCS, PORT 2
  input  logic         pcs2_rx_clk,
  input  logic         pcs2_rx_rst_n,
  input  logic [63:0]  pcs2_rx_data,
  input  logic [7:0]   pcs2_rx_ctrl,
  output logic         pcs2_tx_clk,
  output logic [63:0]  pcs2_tx_data,
  output logic [7:0]   pcs2_tx_ctrl,

  // PCS, PORT 3
  input  logic         pcs3_rx_clk,
  input  logic         pcs3_rx_rst_n,
  input  logic [63:0]  pcs3_rx_data,
  input  logic [7:0]   pcs3_rx_ctrl,
  output logic         pcs3_tx_clk,
  output logic [63:0]  pcs3_tx_data,
  output logic [7:0]   pcs3_tx_ctrl,

  // HOST TRANSMIT
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,
  input  logic [3:0]   s_axis_tuser,        // SOF code on the first beat, EOF code in 3:2 on the last
  output logic [3:0]   s_axis_room,

  // HOST RECEIVE
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tdest,
  output logic [5:0]   m_axis_tuser,        // codes as s_axis_tuser, then CRC error and frame error

  // REGISTER RING
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_start,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_start
);

endmodule
