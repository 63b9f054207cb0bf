// Four-state reset test of the port netlist: every control output is known after the resets.
module fcle_port_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  `include "known_outputs.svh"

  localparam time RESET_LENGTH = 200ns;
  localparam time SETTLE = 300ns;
  localparam time WINDOW = 1000ns;
  localparam time SAMPLE_STEP = 100ps;

  // CLOCKS
  // Every half period is an even number of picoseconds, and samples fall on
  // odd ones, so that no sample meets a clock edge.
  logic core_clk = 1'b0;
  logic lclk64 = 1'b0;
  logic lclk32 = 1'b0;
  logic rx_clk = 1'b0;

  always #444ps core_clk = ~core_clk;
  always #588ps lclk64 = ~lclk64;
  always @(posedge lclk64) lclk32 <= ~lclk32;

  initial begin
    #200ps;
    forever #588ps rx_clk = ~rx_clk;
  end

  // RESETS
  logic link_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic core_srst_n = 1'b0;

  // DESIGN
  logic        pcs_tx_clk;
  logic [63:0] tx_data;
  logic [7:0]  tx_ctrl;
  logic        rxq_valid;
  logic [63:0] rxq_data;
  logic        rxq_sof;
  logic        rxq_eof;
  logic        rxq_half;
  logic [1:0]  rxq_code;
  logic [1:0]  rxq_status;
  logic        txq_ready;
  logic        flush_req;
  logic        cfg_ack;
  logic [15:0] sts_rdata;
  logic [3:0]  scan_out;

  fcle_port u_dut (
    .lclk64      (lclk64),
    .lclk32      (lclk32),
    .core_clk    (core_clk),
    .rx_clk      (rx_clk),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .link_rst_n  (link_rst_n),
    .rx_rst_n    (rx_rst_n),
    .core_srst_n (core_srst_n),
    .rx_data     (64'd0),
    .rx_ctrl     (8'd0),
    .pcs_tx_clk  (pcs_tx_clk),
    .tx_data     (tx_data),
    .tx_ctrl     (tx_ctrl),
    .rxq_valid   (rxq_valid),
    .rxq_ready   (1'b1),
    .rxq_data    (rxq_data),
    .rxq_sof     (rxq_sof),
    .rxq_eof     (rxq_eof),
    .rxq_half    (rxq_half),
    .rxq_code    (rxq_code),
    .rxq_status  (rxq_status),
    .txq_valid   (1'b0),
    .txq_ready   (txq_ready),
    .txq_data    (64'd0),
    .txq_sof     (1'b0),
    .txq_eof     (1'b0),
    .txq_half    (1'b0),
    .txq_code    (2'd0),
    .rdy_count   (6'd0),
    .flush_req   (flush_req),
    .flush_ack   (1'b0),
    .cfg_req     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (4'd0),
    .cfg_wdata   (16'd0),
    .cfg_ack     (cfg_ack),
    .sts_rdata   (sts_rdata)
  );

  // SAMPLES
  task automatic sample();
    note_control("pcs_tx_clk", pcs_tx_clk);
    note_control("rxq_valid", rxq_valid);
    note_control("rxq_sof", rxq_sof);
    note_control("rxq_eof", rxq_eof);
    note_control("rxq_half", rxq_half);
    note_control("txq_ready", txq_ready);
    note_control("flush_req", flush_req);
    note_control("cfg_ack", cfg_ack);
    note_data("tx_data", tx_data);
    note_data("tx_ctrl", tx_ctrl);
    note_data("rxq_data", rxq_data);
    note_data("rxq_code", rxq_code);
    note_data("rxq_status", rxq_status);
    note_data("sts_rdata", sts_rdata);
    samples++;
  endtask

  int tx_clk_edges = 0;
  always @(posedge pcs_tx_clk) tx_clk_edges++;

  // SEQUENCE
  // The asynchronous resets rise together. core_srst_n comes from the top's
  // synchronizer, so it rises just after a core_clk edge.
  initial begin
    #(RESET_LENGTH);
    link_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    @(posedge core_clk);
    #100ps core_srst_n = 1'b1;

    #(SETTLE);
    #51ps;
    tx_clk_edges = 0;
    repeat (WINDOW / SAMPLE_STEP) begin
      sample();
      #(SAMPLE_STEP);
    end
    $display("pcs_tx_clk rose %0d times in the window", tx_clk_edges);
    report("fcle_port", WINDOW);
    $finish;
  end

endmodule
