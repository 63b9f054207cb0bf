// Four-state reset test of the top netlist, with the port netlist under it: every control output is known after the resets.
module zinnia_fcle_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  `include "known_outputs.svh"

  localparam time RESET_LENGTH = 200ns;
  localparam time SETTLE = 300ns;
  localparam time WINDOW = 1000ns;
  localparam time SAMPLE_STEP = 100ps;

  // CLOCKS
  // Every half period is an even number of picoseconds, and samples fall on
  // odd ones, so that no sample meets a clock edge. The receive clocks run at
  // the line rate with a phase of their own.
  logic       core_clk = 1'b0;
  logic       lclk64 = 1'b0;
  logic       lclk32 = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] pcs_rx_clk = 4'd0;

  always #444ps core_clk = ~core_clk;
  always #588ps lclk64 = ~lclk64;
  always @(posedge lclk64) lclk32 <= ~lclk32;
  always #5000ps ring_clk = ~ring_clk;

  for (genvar port = 0; port < 4; port++) begin : g_rx_clock
    initial begin
      #(100ps * (port + 1));
      forever #588ps pcs_rx_clk[port] = ~pcs_rx_clk[port];
    end
  end

  // RESETS
  logic       core_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic [3:0] link_rst_n = 4'd0;
  logic [3:0] pcs_rx_rst_n = 4'd0;

  // DESIGN
  logic [3:0]        pcs_tx_clk;
  logic [3:0][63:0]  pcs_tx_data;
  logic [3:0][7:0]   pcs_tx_ctrl;
  logic              s_axis_tready;
  logic [3:0]        s_axis_room;
  logic              m_axis_tvalid;
  logic [255:0]      m_axis_tdata;
  logic [31:0]       m_axis_tkeep;
  logic              m_axis_tlast;
  logic [1:0]        m_axis_tdest;
  logic [5:0]        m_axis_tuser;
  logic [15:0]       ring_out_data;
  logic              ring_out_start;
  logic [19:0]       scan_out;

  zinnia_fcle u_dut (
    .core_clk       (core_clk),
    .lclk64         (lclk64),
    .lclk32         (lclk32),
    .ring_clk       (ring_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .link_rst_n     (link_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .pcs0_rx_clk    (pcs_rx_clk[0]),
    .pcs0_rx_rst_n  (pcs_rx_rst_n[0]),
    .pcs0_rx_data   (64'd0),
    .pcs0_rx_ctrl   (8'd0),
    .pcs0_tx_clk    (pcs_tx_clk[0]),
    .pcs0_tx_data   (pcs_tx_data[0]),
    .pcs0_tx_ctrl   (pcs_tx_ctrl[0]),
    .pcs1_rx_clk    (pcs_rx_clk[1]),
    .pcs1_rx_rst_n  (pcs_rx_rst_n[1]),
    .pcs1_rx_data   (64'd0),
    .pcs1_rx_ctrl   (8'd0),
    .pcs1_tx_clk    (pcs_tx_clk[1]),
    .pcs1_tx_data   (pcs_tx_data[1]),
    .pcs1_tx_ctrl   (pcs_tx_ctrl[1]),
    .pcs2_rx_clk    (pcs_rx_clk[2]),
    .pcs2_rx_rst_n  (pcs_rx_rst_n[2]),
    .pcs2_rx_data   (64'd0),
    .pcs2_rx_ctrl   (8'd0),
    .pcs2_tx_clk    (pcs_tx_clk[2]),
    .pcs2_tx_data   (pcs_tx_data[2]),
    .pcs2_tx_ctrl   (pcs_tx_ctrl[2]),
    .pcs3_rx_clk    (pcs_rx_clk[3]),
    .pcs3_rx_rst_n  (pcs_rx_rst_n[3]),
    .pcs3_rx_data   (64'd0),
    .pcs3_rx_ctrl   (8'd0),
    .pcs3_tx_clk    (pcs_tx_clk[3]),
    .pcs3_tx_data   (pcs_tx_data[3]),
    .pcs3_tx_ctrl   (pcs_tx_ctrl[3]),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (256'd0),
    .s_axis_tkeep   (32'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tdest   (2'd0),
    .s_axis_tuser   (4'd0),
    .s_axis_room    (s_axis_room),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdest   (m_axis_tdest),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_data   (16'd0),
    .ring_in_start  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start)
  );

  // SAMPLES
  task automatic sample();
    for (int port = 0; port < 4; port++) begin
      note_control($sformatf("pcs%0d_tx_clk", port), pcs_tx_clk[port]);
      note_data($sformatf("pcs%0d_tx_data", port), pcs_tx_data[port]);
      note_data($sformatf("pcs%0d_tx_ctrl", port), pcs_tx_ctrl[port]);
    end
    note_control("s_axis_tready", s_axis_tready);
    note_control("s_axis_room", s_axis_room);
    note_control("m_axis_tvalid", m_axis_tvalid);
    note_control("m_axis_tlast", m_axis_tlast);
    note_control("ring_out_start", ring_out_start);
    note_control("ring_out_data", ring_out_data);
    note_data("m_axis_tdata", m_axis_tdata);
    note_data("m_axis_tkeep", m_axis_tkeep);
    note_data("m_axis_tdest", m_axis_tdest);
    note_data("m_axis_tuser", m_axis_tuser);
    samples++;
  endtask

  int tx_clk_edges [4] = '{default: 0};
  for (genvar port = 0; port < 4; port++) begin : g_tx_clock
    always @(posedge pcs_tx_clk[port]) tx_clk_edges[port]++;
  end

  // SEQUENCE
  // Every reset rises at once, after twice the longest minimum (ring_rst_n).
  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    link_rst_n = 4'hF;
    pcs_rx_rst_n = 4'hF;

    #(SETTLE);
    #51ps;
    tx_clk_edges = '{default: 0};
    repeat (WINDOW / SAMPLE_STEP) begin
      sample();
      #(SAMPLE_STEP);
    end
    for (int port = 0; port < 4; port++)
      $display("pcs%0d_tx_clk rose %0d times in the window", port, tx_clk_edges[port]);
    report("zinnia_fcle", WINDOW);
    $finish;
  end

endmodule
