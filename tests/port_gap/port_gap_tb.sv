// Two ports at full load both ways on clocks a few hundred ppm apart, or one port and a peer with tight gaps.
`timescale 1ns / 1ps

module port_gap_tb;

  import fcle_pkg::*;

  localparam int LOGIN = 3;

  // SETTINGS
  // +ppm=N makes port 0's clocks N ppm slower than port 1's (negative: faster), so
  // port 1's rx_clk, which is port 0's transmit clock, runs N ppm below its lclk.
  // +speed=1 runs both ports at 32GFC. +peer=1 puts a model with the tightest
  // gaps in the place of port 0's transmitter once the link is up. +shift=1
  // delays both lines by one word, so that each receiver pairs the words other
  // than their sender.
  real ppm = 150.0;
  int  speed = 0;
  int  peer = 0;
  int  shift = 0;
  int  frames = 300;                        // frames each way

  real  scale [2] = '{1.0, 1.0};
  logic lclk64 [2];
  logic lclk32 [2];
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("speed=%d", speed));
    void'($value$plusargs("peer=%d", peer));
    void'($value$plusargs("shift=%d", shift));
    void'($value$plusargs("frames=%d", frames));
    scale[0] = 1.0 + ppm * 1.0e-6;
  end

  // CLOCKS
  // Edges lie on a real-valued grid, so that an offset far below the time step
  // still adds up.
  for (genvar p = 0; p < 2; p++) begin : g_clock
    real  next_edge = 0.588;
    logic clock64 = 1'b0;
    logic clock32 = 1'b0;

    /* verilator lint_off ZERODLY */
    always begin
      #(next_edge - $realtime);
      clock64 = !clock64;
      next_edge = next_edge + 0.588 * scale[p];
    end
    /* verilator lint_on ZERODLY */

    always @(posedge clock64) clock32 <= !clock32;

    assign lclk64[p] = clock64;
    assign lclk32[p] = clock32;
  end

  always #0.444 core_clk = !core_clk;
  always #5 scan_clk = !scan_clk;

  // PORTS
  logic        link_rst_n [2];
  logic        rx_rst_n [2];
  logic        core_srst_n [2];
  logic        pcs_tx_clk [2];
  logic [63:0] tx_data [2];
  logic [7:0]  tx_ctrl [2];
  logic [63:0] rx_data [2];
  logic [7:0]  rx_ctrl [2];
  logic [3:0]  scan_out [2];

  logic        rxq_valid [2];
  logic        rxq_ready [2];
  logic [63:0] rxq_data [2];
  logic        rxq_sof [2];
  logic        rxq_eof [2];
  logic        rxq_half [2];
  logic [1:0]  rxq_code [2];
  logic [1:0]  rxq_status [2];
  logic        txq_valid [2];
  logic        txq_ready [2];
  logic [63:0] txq_data [2];
  logic        txq_sof [2];
  logic        txq_eof [2];
  logic        txq_half [2];
  logic [1:0]  txq_code [2];
  logic [5:0]  rdy_count [2];
  logic        flush_req [2];
  logic        flush_ack [2];
  logic        cfg_req [2];
  logic        cfg_write [2];
  logic [3:0]  cfg_addr [2];
  logic [15:0] cfg_wdata [2];
  logic        cfg_ack [2];
  logic [15:0] sts_rdata [2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    fcle_port #(
      .CDC_DEPTH (8)
    ) u_port (
      .lclk64      (lclk64[p]),
      .lclk32      (lclk32[p]),
      .core_clk    (core_clk),
      .rx_clk      (pcs_tx_clk[1 - p]),
      .scan_clk    (scan_clk),
      .test_mode   (1'b0),
      .scan_en     (1'b0),
      .scan_in     (4'd0),
      .scan_out    (scan_out[p]),
      .link_rst_n  (link_rst_n[p]),
      .rx_rst_n    (rx_rst_n[p]),
      .core_srst_n (core_srst_n[p]),
      .rx_data     (rx_data[p]),
      .rx_ctrl     (rx_ctrl[p]),
      .pcs_tx_clk  (pcs_tx_clk[p]),
      .tx_data     (tx_data[p]),
      .tx_ctrl     (tx_ctrl[p]),
      .rxq_valid   (rxq_valid[p]),
      .rxq_ready   (rxq_ready[p]),
      .rxq_data    (rxq_data[p]),
      .rxq_sof     (rxq_sof[p]),
      .rxq_eof     (rxq_eof[p]),
      .rxq_half    (rxq_half[p]),
      .rxq_code    (rxq_code[p]),
      .rxq_status  (rxq_status[p]),
      .txq_valid   (txq_valid[p]),
      .txq_ready   (txq_ready[p]),
      .txq_data    (txq_data[p]),
      .txq_sof     (txq_sof[p]),
      .txq_eof     (txq_eof[p]),
      .txq_half    (txq_half[p]),
      .txq_code    (txq_code[p]),
      .rdy_count   (rdy_count[p]),
      .flush_req   (flush_req[p]),
      .flush_ack   (flush_ack[p]),
      .cfg_req     (cfg_req[p]),
      .cfg_write   (cfg_write[p]),
      .cfg_addr    (cfg_addr[p]),
      .cfg_wdata   (cfg_wdata[p]),
      .cfg_ack     (cfg_ack[p]),
      .sts_rdata   (sts_rdata[p])
    );

    gap_core #(
      .SOURCE (p)
    ) u_core (
      .core_clk    (core_clk),
      .core_srst_n (core_srst_n[p]),
      .txq_valid   (txq_valid[p]),
      .txq_ready   (txq_ready[p]),
      .txq_data    (txq_data[p]),
      .txq_sof     (txq_sof[p]),
      .txq_eof     (txq_eof[p]),
      .txq_half    (txq_half[p]),
      .txq_code    (txq_code[p]),
      .rxq_valid   (rxq_valid[p]),
      .rxq_ready   (rxq_ready[p]),
      .rxq_data    (rxq_data[p]),
      .rxq_sof     (rxq_sof[p]),
      .rxq_eof     (rxq_eof[p]),
      .rxq_half    (rxq_half[p]),
      .rxq_code    (rxq_code[p]),
      .rxq_status  (rxq_status[p]),
      .rdy_count   (rdy_count[p]),
      .flush_req   (flush_req[p]),
      .flush_ack   (flush_ack[p]),
      .cfg_req     (cfg_req[p]),
      .cfg_write   (cfg_write[p]),
      .cfg_addr    (cfg_addr[p]),
      .cfg_wdata   (cfg_wdata[p]),
      .cfg_ack     (cfg_ack[p]),
      .sts_rdata   (sts_rdata[p])
    );

    // Line p carries port p's transmit bus to the other port.
    gap_line #(
      .NAME ($sformatf("line %0d", p))
    ) u_line (
      .clk     (pcs_tx_clk[p]),
      .tx_data (tx_data[p]),
      .tx_ctrl (tx_ctrl[p]),
      .rx_data (rx_data[1 - p]),
      .rx_ctrl (rx_ctrl[1 - p])
    );
  end

  // PEER CREDIT
  // The peer owes an R_RDY for every frame of port 1 and gets one back for each of
  // its own.
  always @(negedge pcs_tx_clk[0]) begin
    g_port[0].u_line.peer_rrdys_due = g_port[1].u_line.eof_count - g_port[0].u_line.rrdy_count;
    g_port[0].u_line.peer_rrdys_back = g_port[1].u_line.rrdy_sent;
  end

  // ELASTIC STORES
  // Fill words deleted on the write side and repeated on the read side.
  int store_deleted [2] = '{0, 0};
  int store_inserted [2] = '{0, 0};

  for (genvar p = 0; p < 2; p++) begin : g_elastic
    always @(posedge g_port[p].u_port.u_rx_elastic.rx_clk) begin
      if (g_port[p].u_port.u_rx_elastic.rx_srst_n && g_port[p].u_port.u_rx_elastic.wr_running
          && g_port[p].u_port.u_rx_elastic.al_valid && g_port[p].u_port.u_rx_elastic.delete) begin
        store_deleted[p]++;
      end
    end

    always @(posedge g_port[p].u_port.u_rx_elastic.lclk) begin
      if (g_port[p].u_port.u_rx_elastic.link_srst_n && g_port[p].u_port.u_rx_elastic.rd_running
          && (g_port[p].u_port.u_rx_elastic.insert_held || g_port[p].u_port.u_rx_elastic.insert_head)) begin
        store_inserted[p]++;
      end
    end
  end

  // TASKS
  int errors = 0;

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      $display("ERROR %s", text);
      errors++;
    end
  endtask

  task automatic access(input int p, input logic write, input logic [3:0] address, input logic [15:0] value,
                        output logic [15:0] result);
    if (p == 0) begin
      g_port[0].u_core.access(write, address, value, result);
    end else begin
      g_port[1].u_core.access(write, address, value, result);
    end
  endtask

  task automatic wait_active();
    logic [15:0] link [2];
    int tries;
    tries = 0;
    do begin
      #200;
      access(0, 1'b0, PREG_LINK, 16'd0, link[0]);
      access(1, 1'b0, PREG_LINK, 16'd0, link[1]);
      tries++;
    end while ((link[0][2:0] != LINK_ACTIVE || link[1][2:0] != LINK_ACTIVE) && tries < 50);
    check(link[0][2:0] == LINK_ACTIVE && link[1][2:0] == LINK_ACTIVE,
          $sformatf("link states %0d and %0d", link[0][2:0], link[1][2:0]));
    $display("link up at %0t", $time);
  endtask

  function automatic int frames_received(input int p);
    return p == 0 ? g_port[0].u_core.frames_received : g_port[1].u_core.frames_received;
  endfunction

  task automatic report_line(input int p);
    real share;
    real mean_gap;
    int  gaps;
    int  without_pair;
    if (p == 0) begin
      share = 100.0 * real'(g_port[0].u_line.frame_words_measured) / real'(g_port[0].u_line.words_measured);
      mean_gap = real'(g_port[0].u_line.gap_word_total) / real'(g_port[0].u_line.gaps);
      gaps = g_port[0].u_line.gaps;
      without_pair = g_port[0].u_line.gaps_without_pair;
      $display("line 0: %0d gaps, %0d without two fill words in a row (at most %0d in a row), %0d without three, shortest run %0d, mean gap %0.2f words, longest %0d, frames %0.2f%% of the words",
               gaps, without_pair, g_port[0].u_line.longest_pairless_streak, g_port[0].u_line.gaps_under_three,
               g_port[0].u_line.shortest_run, mean_gap, g_port[0].u_line.longest_gap, share);
    end else begin
      share = 100.0 * real'(g_port[1].u_line.frame_words_measured) / real'(g_port[1].u_line.words_measured);
      mean_gap = real'(g_port[1].u_line.gap_word_total) / real'(g_port[1].u_line.gaps);
      gaps = g_port[1].u_line.gaps;
      without_pair = g_port[1].u_line.gaps_without_pair;
      $display("line 1: %0d gaps, %0d without two fill words in a row (at most %0d in a row), %0d without three, shortest run %0d, mean gap %0.2f words, longest %0d, frames %0.2f%% of the words",
               gaps, without_pair, g_port[1].u_line.longest_pairless_streak, g_port[1].u_line.gaps_under_three,
               g_port[1].u_line.shortest_run, mean_gap, g_port[1].u_line.longest_gap, share);
    end
  endtask

  // SEQUENCE
  logic [15:0] ctrl;
  logic [15:0] value;
  realtime     word_ns;
  realtime     limit;

  initial begin
    for (int p = 0; p < 2; p++) begin
      link_rst_n[p] = 1'b0;
      rx_rst_n[p] = 1'b0;
      core_srst_n[p] = 1'b0;
    end
    #1;
    $display("settings: %0.1f ppm, %0s, %0s, %0s, %0d frames", ppm, speed != 0 ? "32GFC" : "64GFC",
             peer != 0 ? "peer with tight gaps in the place of port 0" : "two ports",
             shift != 0 ? "lines one word late" : "lines in step", frames);
    g_port[0].u_line.shift = (shift != 0);
    g_port[1].u_line.shift = (shift != 0);
    word_ns = (speed != 0) ? 1.176 : 0.588;
    // The peer's frames have an even number of words, so their EOF always falls in word 0.
    if (peer != 0) begin
      g_port[0].u_core.frame_length = 533;
      g_port[1].u_core.frame_length = 533;
    end
    #50;
    for (int p = 0; p < 2; p++) begin
      link_rst_n[p] = 1'b1;
      rx_rst_n[p] = 1'b1;
    end
    @(negedge core_clk);
    core_srst_n[0] = 1'b1;
    core_srst_n[1] = 1'b1;
    #50;

    // Link up, with BB_SC_N 3 between the two ports. The peer does not take part
    // in credit recovery.
    ctrl = 16'h0001 | (speed != 0 ? 16'h0002 : 16'h0000) | (peer != 0 ? 16'h0000 : 16'h0030);
    access(0, 1'b1, PREG_CTRL, ctrl, value);
    access(1, 1'b1, PREG_CTRL, ctrl, value);
    wait_active();
    #200;

    // Full load both ways. With the peer, port 0 sends no frames, and port 1's
    // R_RDYs for the peer's frames do not reach port 0.
    g_port[0].u_line.enabled = 1;
    g_port[1].u_line.enabled = 1;
    if (peer != 0) begin
      g_port[1].u_line.drop_rrdy = 1;
      @(negedge pcs_tx_clk[0]);
      g_port[0].u_line.peer_limit = frames;
      g_port[0].u_line.peer = 1;
    end else begin
      g_port[0].u_core.frames_queued = frames;
    end
    g_port[1].u_core.frames_queued = frames;
    /* verilator lint_off ZERODLY */
    #(200 * word_ns);
    /* verilator lint_on ZERODLY */
    g_port[0].u_line.measure = 1;
    g_port[1].u_line.measure = 1;

    limit = $realtime + 2.0 * real'(frames) * 540.0 * word_ns + 5000.0;
    while ((frames_received(0) < frames || frames_received(1) < frames) && $realtime < limit) begin
      #100;
      if (frames_received(0) > frames - 10) begin
        g_port[0].u_line.measure = 0;
      end
      if (frames_received(1) > frames - 10) begin
        g_port[1].u_line.measure = 0;
      end
    end
    #1000;

    // CHECKS
    for (int p = 0; p < 2; p++) begin
      report_line(p);
    end
    $display("port 0 store: %0d deleted, %0d inserted; port 1 store: %0d deleted, %0d inserted",
             store_deleted[0], store_inserted[0], store_deleted[1], store_inserted[1]);
    $display("frames received: port 0 %0d, port 1 %0d of %0d each", frames_received(0), frames_received(1), frames);

    check(frames_received(0) == frames && frames_received(1) == frames, "not every frame arrived");
    check(g_port[0].u_core.frames_bad == 0 && g_port[1].u_core.frames_bad == 0,
          $sformatf("frames closed with an error: %0d at port 0, %0d at port 1", g_port[0].u_core.frames_bad,
                    g_port[1].u_core.frames_bad));
    check(g_port[0].u_core.errors == 0 && g_port[1].u_core.errors == 0, "frame content errors at a core");
    check(g_port[0].u_line.errors == 0 && g_port[1].u_line.errors == 0, "errors on a line");
    for (int p = 0; p < 2; p++) begin
      access(p, 1'b0, PREG_FRAME_ERRORS, 16'd0, value);
      check(value == 16'd0, $sformatf("port %0d FRAME_ERRORS %0d", p, value));
      access(p, 1'b0, PREG_CRC_ERRORS, 16'd0, value);
      check(value == 16'd0, $sformatf("port %0d CRC_ERRORS %0d", p, value));
    end

    // The ports' own gaps hold three fill words in a row, so that a store that
    // acts only within one cycle of its own pairing finds two.
    check(g_port[1].u_line.gaps_without_pair == 0, "port 1 left gaps without two fill words in a row");
    check(g_port[1].u_line.gaps_under_three == 0, "port 1 left gaps without three fill words in a row");
    if (peer == 0) begin
      check(g_port[0].u_line.gaps_without_pair == 0, "port 0 left gaps without two fill words in a row");
      check(g_port[0].u_line.gaps_under_three == 0, "port 0 left gaps without three fill words in a row");
    end

    // The store that falls behind must have inserted fill words, and the one that
    // runs ahead deleted them.
    if (ppm > 0.0) begin
      check(store_inserted[1] > 0 && store_deleted[0] > 0, "no insertion at port 1 or no deletion at port 0");
    end else begin
      check(store_deleted[1] > 0 && store_inserted[0] > 0, "no deletion at port 1 or no insertion at port 0");
    end

    if (errors == 0 && g_port[0].u_core.errors == 0 && g_port[1].u_core.errors == 0
        && g_port[0].u_line.errors == 0 && g_port[1].u_line.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
