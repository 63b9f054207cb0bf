// One Fibre Channel port: word alignment, framing, credit and the crossings to the core clock.
module fcle_port #(
  parameter int CDC_DEPTH = 8
) (
  // CLOCKS AND TEST
  input  logic        lclk64,
  input  logic        lclk32,
  input  logic        core_clk,             // already bypassed to scan_clk at the top
  input  logic        rx_clk,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // RESETS
  input  logic        link_rst_n,           // asynchronous, for the port's lclk domain
  input  logic        rx_rst_n,             // asynchronous, for the rx_clk domain
  input  logic        core_srst_n,          // synchronous to core_clk, from the top's synchronizer

  // PCS RECEIVE (rx_clk)
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_ctrl,

  // PCS TRANSMIT (pcs_tx_clk)
  output logic        pcs_tx_clk,
  output logic [63:0] tx_data,
  output logic [7:0]  tx_ctrl,

  // RECEIVE STREAM TO THE POOL (core_clk)
  output logic        rxq_valid,
  input  logic        rxq_ready,
  output logic [63:0] rxq_data,
  output logic        rxq_sof,
  output logic        rxq_eof,
  output logic        rxq_half,             // last beat holds one word, in bits 31:0
  output logic [1:0]  rxq_code,             // SOF code on the first beat, EOF code on the last
  output logic [1:0]  rxq_status,           // on the last beat: CRC error, frame error

  // TRANSMIT STREAM FROM THE BUFFER (core_clk)
  input  logic        txq_valid,
  output logic        txq_ready,
  input  logic [63:0] txq_data,
  input  logic        txq_sof,
  input  logic        txq_eof,
  input  logic        txq_half,
  input  logic [1:0]  txq_code,

  // CREDIT RETURN AND LINK FLUSH (core_clk)
  input  logic [5:0]  rdy_count,            // Gray count of R_RDYs owed to the peer
  output logic        flush_req,            // register in the lclk domain
  input  logic        flush_ack,

  // REGISTER ACCESS (core_clk), four-phase
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,              // register in the lclk domain
  output logic [15:0] sts_rdata             // stable while cfg_ack is high
);

endmodule
