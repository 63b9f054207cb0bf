// Two ports linked back to back, each with a model of its core side.
`timescale 1ns / 1ps

module port_loopback_tb;

  import fcle_pkg::*;

  localparam int LOGIN = 3;

  // CLOCKS
  // Each port has its own line clocks, and port 1's period is longer than port 0's
  // by +ppm=N (200 by default, negative for a faster port 1), as at the two ends
  // of a real link. Edges lie on a real-valued grid, so that an offset far below
  // the time step still adds up.
  real  ppm = 200.0;
  real  scale [2] = '{1.0, 1.0};         // period over the nominal one
  logic lclk64 [2];
  logic lclk32 [2];
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("ppm=%f", ppm));
    scale[1] = 1.0 + ppm * 1.0e-6;
  end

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

  // RESETS
  logic link_rst_n [2];
  logic rx_rst_n [2];
  logic core_srst_n [2];

  // PORTS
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

    core_model #(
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

    // Channel p carries port p's transmit bus to the other port. It moves each BB_SC
    // up to the next word that is not a fill word, so a receiver also meets BB_SCr
    // with the R_RDY after it, or BB_SCs with the SOF after it, in one cycle.
    link_channel #(
      .NAME       ($sformatf("link %0d", p)),
      .LATE_BB_SC (1'b1)
    ) u_channel (
      .clk     (pcs_tx_clk[p]),
      .tx_data (tx_data[p]),
      .tx_ctrl (tx_ctrl[p]),
      .rx_data (rx_data[1 - p]),
      .rx_ctrl (rx_ctrl[1 - p])
    );
  end

  // CREDIT ON THE WIRE
  // While no word is lost, a port never has more frames out than its login
  // credit and never gets more R_RDYs than it sent frames. Both counts restart
  // at each link reset, and a port's frames and the R_RDYs for them also restart
  // while the port is not active. The port that has not yet seen the other's
  // LR can still send an R_RDY of the old login, and with the ports on clocks
  // of their own it can fall between two link reset words.
  bit credit_check = 1'b0;
  int credit_errors = 0;
  int most_outstanding = 0;
  int sofs [2];
  int rrdys [2];
  int bbscs [2];
  int bbscr [2];
  int aborts [2];
  int dropped [2];
  int received [2];
  int last_received [2];
  int model_errors [2];
  int queued [2] = '{0, 0};

  for (genvar p = 0; p < 2; p++) begin : g_mirror
    always @(negedge core_clk or negedge lclk64[p]) begin
      sofs[p] = g_port[p].u_channel.sof_count;
      rrdys[p] = g_port[p].u_channel.rrdy_count;
      bbscs[p] = g_port[p].u_channel.bbscs_count;
      bbscr[p] = g_port[p].u_channel.bbscr_count;
      aborts[p] = g_port[p].u_channel.abort_count;
      dropped[p] = g_port[p].u_channel.frames_dropped;
      received[p] = g_port[p].u_core.frames_received;
      last_received[p] = g_port[p].u_core.last_id_received;
      model_errors[p] = g_port[p].u_core.errors + g_port[p].u_channel.errors;
      g_port[p].u_core.frames_queued = queued[p];
    end
  end

  int link_reset_words = 0;
  int sof_base [2] = '{0, 0};
  int rrdy_base [2] = '{0, 0};

  always @(negedge lclk64[0] or negedge lclk64[1]) begin
    int words;
    int outstanding;
    words = g_port[0].u_channel.lr_count + g_port[0].u_channel.lrr_count + g_port[1].u_channel.lr_count + g_port[1].u_channel.lrr_count;
    if (words != link_reset_words || !g_port[0].u_port.link_active) begin
      sof_base[0] = g_port[0].u_channel.sof_count;
      rrdy_base[1] = g_port[1].u_channel.rrdy_count;
    end
    if (words != link_reset_words || !g_port[1].u_port.link_active) begin
      sof_base[1] = g_port[1].u_channel.sof_count;
      rrdy_base[0] = g_port[0].u_channel.rrdy_count;
    end
    link_reset_words = words;
    for (int p = 0; p < 2; p++) begin
      outstanding = (p == 0) ? (g_port[0].u_channel.sof_count - sof_base[0]) - (g_port[1].u_channel.rrdy_count - rrdy_base[1]) : (g_port[1].u_channel.sof_count - sof_base[1]) - (g_port[0].u_channel.rrdy_count - rrdy_base[0]);
      if (credit_check && outstanding > most_outstanding) begin
        most_outstanding = outstanding;
      end
      if (credit_check && (outstanding > LOGIN || outstanding < 0)) begin
        $display("ERROR port %0d has %0d frames out at %0t", p, outstanding, $time);
        credit_errors++;
        credit_check = 1'b0;
      end
    end
  end

  // LINE ORDER IN ONE CYCLE
  // Counts the cycles in which an R_RDY or SOF follows a BB_SC in the same cycle.
  int rrdy_after_bbscr [2] = '{0, 0};
  int sof_after_bbscs [2] = '{0, 0};

  for (genvar p = 0; p < 2; p++) begin : g_order
    always @(posedge pcs_tx_clk[p]) begin
      if (g_port[p].u_port.ev_rrdy_after) begin
        rrdy_after_bbscr[p]++;
      end
      if (g_port[p].u_port.ev_sof_after) begin
        sof_after_bbscs[p]++;
      end
    end
  end

  // ELASTIC STORES
  // Fill words deleted on the write side and repeated on the read side of each
  // port's store. The run's totals include the moves after every start, rate
  // switch and reset of a port, which come at 0 ppm as well, so the offset is
  // judged on the steady run alone.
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

  // LCLK PHASES
  int      rises [2] = '{0, 0};
  realtime last_edge [2];
  realtime shortest_phase [2] = '{1.0e9, 1.0e9};

  for (genvar p = 0; p < 2; p++) begin : g_phase
    always @(posedge pcs_tx_clk[p]) begin
      rises[p]++;
    end

    always @(pcs_tx_clk[p]) begin
      if (last_edge[p] > 0.0 && $realtime - last_edge[p] < shortest_phase[p]) begin
        shortest_phase[p] = $realtime - last_edge[p];
      end
      last_edge[p] = $realtime;
    end
  end

  // SWITCH TIME
  // From the lclk edge that loads the new speed bit to the first edge of the new
  // clock at the mux output. A speed bit cleared by the link reset is not a switch.
  realtime last_rise [2];
  realtime speed_written [2];
  logic    speed_seen [2] = '{1'b0, 1'b0};
  realtime longest_switch = 0.0;
  int      switches = 0;

  for (genvar p = 0; p < 2; p++) begin : g_switch
    always @(posedge pcs_tx_clk[p]) begin
      last_rise[p] = $realtime;
    end

    always @(negedge pcs_tx_clk[p]) begin
      if (g_port[p].u_port.u_regs.speed !== speed_seen[p]) begin
        speed_seen[p] = g_port[p].u_port.u_regs.speed;
        speed_written[p] = g_port[p].u_port.link_srst_n ? last_rise[p] : 0.0;
      end
    end

    always @(posedge g_port[p].u_port.u_clocking.gated32 or posedge g_port[p].u_port.u_clocking.gated64) begin
      if (speed_written[p] > 0.0 && (speed_seen[p] ? g_port[p].u_port.u_clocking.gated32 : g_port[p].u_port.u_clocking.gated64)) begin
        if ($realtime - speed_written[p] > longest_switch) begin
          longest_switch = $realtime - speed_written[p];
        end
        speed_written[p] = 0.0;
        switches++;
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

  task automatic read_register(input int p, input logic [3:0] address, output logic [15:0] value);
    if (p == 0) begin
      g_port[0].u_core.read_register(address, value);
    end else begin
      g_port[1].u_core.read_register(address, value);
    end
  endtask

  task automatic write_register(input int p, input logic [3:0] address, input logic [15:0] value);
    if (p == 0) begin
      g_port[0].u_core.write_register(address, value);
    end else begin
      g_port[1].u_core.write_register(address, value);
    end
  endtask

  task automatic wait_active(input string phase);
    logic [15:0] link [2];
    int tries;
    tries = 0;
    do begin
      #200;
      read_register(0, PREG_LINK, link[0]);
      read_register(1, PREG_LINK, link[1]);
      tries++;
    end while ((link[0][2:0] != LINK_ACTIVE || link[1][2:0] != LINK_ACTIVE) && tries < 50);
    check(link[0][2:0] == LINK_ACTIVE && link[1][2:0] == LINK_ACTIVE, $sformatf("%s: link states %0d and %0d", phase, link[0][2:0], link[1][2:0]));
    check(link[0][3] && link[1][3], $sformatf("%s: word lock", phase));
    $display("%s: both ports active at %0t", phase, $time);
  endtask

  // LINK RESET WITH A FRAME WAITING
  // The other port's software link reset takes the responder through LR_RX with a
  // frame queued, and the line deletes a fill word from the responder's IDLE after
  // its LRR. The initiator leaves LRR_RX on that IDLE and must take the frame, and
  // its R_RDY must come back.
  localparam int FIRST_SOF_FILL_WORDS = 12;

  bit head_waiting [2] = '{0, 0};

  for (genvar p = 0; p < 2; p++) begin : g_head
    always @(negedge pcs_tx_clk[p]) begin
      if (g_port[p].u_port.u_link_ctrl.link_reset_done) begin
        head_waiting[p] = g_port[p].u_port.u_framer.head_valid && g_port[p].u_port.u_framer.head_sof;
      end
    end
  end

  task automatic responder_case(input int responder, input logic [15:0] ctrl, input string phase);
    int          initiator;
    int          deleted_before;
    int          received_before;
    logic [15:0] credit;
    initiator = 1 - responder;
    received_before = received[initiator];
    // The initiator's slow flush lets the frame reach the responder's transmit head in
    // time, and makes the initiator's LRR short, so the responder sends only a few IDLEs
    // in LRR_RX before it goes active.
    if (responder == 0) begin
      deleted_before = g_port[0].u_channel.fills_deleted;
      g_port[0].u_channel.delete_after_lrr = 1;
      g_port[1].u_core.flush_cycles = 200;
    end else begin
      deleted_before = g_port[1].u_channel.fills_deleted;
      g_port[1].u_channel.delete_after_lrr = 1;
      g_port[0].u_core.flush_cycles = 200;
    end
    head_waiting[responder] = 0;
    write_register(initiator, PREG_CTRL, ctrl);
    do begin
      @(posedge lclk64[responder]);
    end while (responder == 0 ? g_port[0].u_port.link_active : g_port[1].u_port.link_active);
    queued[responder] += 1;
    send_frames(0, phase);
    wait_active(phase);
    g_port[0].u_core.flush_cycles = 20;
    g_port[1].u_core.flush_cycles = 20;
    #500;
    check(received[initiator] == received_before + 1, $sformatf("%s: port %0d took %0d frames of port %0d, expected 1", phase, initiator, received[initiator] - received_before, responder));
    if (responder == 0) begin
      check(g_port[0].u_channel.fills_deleted == deleted_before + 1, $sformatf("%s: no fill word deleted after the LRR of port 0", phase));
      check(g_port[0].u_channel.sof_after_lrr >= FIRST_SOF_FILL_WORDS, $sformatf("%s: port 0 sent its SOF %0d words after LRR, expected at least %0d", phase, g_port[0].u_channel.sof_after_lrr, FIRST_SOF_FILL_WORDS));
    end else begin
      check(g_port[1].u_channel.fills_deleted == deleted_before + 1, $sformatf("%s: no fill word deleted after the LRR of port 1", phase));
      check(g_port[1].u_channel.sof_after_lrr >= FIRST_SOF_FILL_WORDS, $sformatf("%s: port 1 sent its SOF %0d words after LRR, expected at least %0d", phase, g_port[1].u_channel.sof_after_lrr, FIRST_SOF_FILL_WORDS));
    end
    check(head_waiting[responder], $sformatf("%s: no frame at the transmit head of port %0d when it went active", phase, responder));
    read_register(responder, PREG_CREDIT, credit);
    check(credit[7:0] == 8'd0, $sformatf("%s: port %0d BB_Credit_CNT %0d when idle", phase, responder, credit[7:0]));
  endtask

  task automatic send_frames(input int count, input string phase);
    int waited;
    queued[0] += count;
    queued[1] += count;
    waited = 0;
    while ((last_received[0] + 1 < queued[1] || last_received[1] + 1 < queued[0]) && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    check(waited < 200000, $sformatf("%s: frames did not arrive (%0d and %0d of %0d and %0d)", phase, last_received[1] + 1, last_received[0] + 1, queued[0], queued[1]));
    $display("%s: %0d frames each way at %0t", phase, count, $time);
  endtask

  // LINK RESET FAULTS
  // Each case puts one fault on a link that is up and idle, with the given extra
  // line delay each way. Both ports must come back to ACTIVE with at most the
  // allowed number of link resets and then stay there: no LR or LRR may cross
  // either line for 3 us. Frames then pass with the credit checked on the wire,
  // and both credit counts read zero once idle.

  function automatic int reset_words();
    return g_port[0].u_channel.lr_count + g_port[0].u_channel.lrr_count + g_port[1].u_channel.lr_count + g_port[1].u_channel.lrr_count;
  endfunction

  task automatic set_line_delay(input int cycles0, input int cycles1);
    int waited;
    g_port[0].u_channel.delay_cycles = cycles0;
    g_port[1].u_channel.delay_cycles = cycles1;
    waited = 0;
    while ((g_port[0].u_channel.delay_words != 2 * cycles0 || g_port[1].u_channel.delay_words != 2 * cycles1) && waited < 2000) begin
      #10;
      waited++;
    end
    check(waited < 2000, $sformatf("line delays of %0d and %0d cycles not reached", cycles0, cycles1));
  endtask

  task automatic link_resets_now(output int resets [2]);
    logic [15:0] count;
    for (int p = 0; p < 2; p++) begin
      read_register(p, PREG_LINK_RESETS, count);
      resets[p] = int'(count);
    end
  endtask

  task automatic check_settled(input string phase, input int resets_before [2], input int allowed [2]);
    int          words;
    int          resets [2];
    logic [15:0] value;
    wait_active(phase);
    words = reset_words();
    #3000;
    check(reset_words() == words, $sformatf("%s: %0d LR and LRR words in the 3 us after both ports went active", phase, reset_words() - words));
    link_resets_now(resets);
    for (int p = 0; p < 2; p++) begin
      read_register(p, PREG_LINK, value);
      check(value[2:0] == LINK_ACTIVE, $sformatf("%s: port %0d in link state %0d 3 us after going active", phase, p, value[2:0]));
      check(resets[p] - resets_before[p] <= allowed[p], $sformatf("%s: port %0d ran %0d link resets, at most %0d expected", phase, p, resets[p] - resets_before[p], allowed[p]));
    end
    $display("%s: %0d and %0d link resets", phase, resets[0] - resets_before[0], resets[1] - resets_before[1]);
    credit_check = 1'b1;
    send_frames(20, phase);
    #1000;
    for (int p = 0; p < 2; p++) begin
      read_register(p, PREG_CREDIT, value);
      check(value[7:0] == 8'd0, $sformatf("%s: port %0d BB_Credit_CNT %0d when idle", phase, p, value[7:0]));
    end
  endtask

  // A fill word on the line from port 0 to port 1 becomes LR.
  task automatic false_lr_case(input int cycles0, input int cycles1);
    string phase;
    int    resets_start [2];
    int    sent_before;
    phase = $sformatf("false LR, line delays %0d and %0d", cycles0, cycles1);
    set_line_delay(cycles0, cycles1);
    #500;
    link_resets_now(resets_start);
    credit_check = 1'b0;
    sent_before = g_port[0].u_channel.false_sent;
    g_port[0].u_channel.false_from = OS_IDLE;
    g_port[0].u_channel.false_to = OS_LR;
    g_port[0].u_channel.false_words = 1;
    #500;
    check(g_port[0].u_channel.false_sent == sent_before + 1, $sformatf("%s: no false word put on the line", phase));
    check_settled(phase, resets_start, '{1, 1});
  endtask

  // Port 0 starts a link reset, and one of its LRs after port 1's LRR becomes IDLE.
  task automatic false_idle_case(input int cycles0, input int cycles1);
    string phase;
    int    resets_start [2];
    int    sent_before;
    int    waited;
    phase = $sformatf("false IDLE, line delays %0d and %0d", cycles0, cycles1);
    set_line_delay(cycles0, cycles1);
    #500;
    link_resets_now(resets_start);
    credit_check = 1'b0;
    sent_before = g_port[0].u_channel.false_sent;
    g_port[0].u_channel.false_from = OS_LR;
    g_port[0].u_channel.false_to = OS_IDLE;
    write_register(0, PREG_CTRL, 16'h0039);
    waited = 0;
    while (!(tx_data[1][31:0] == OS_LRR && g_port[1].u_port.u_link_ctrl.state == LINK_LR_RX) && waited < 5000) begin
      @(posedge lclk64[1]);
      waited++;
    end
    g_port[0].u_channel.false_words = 1;
    #2000;
    check(g_port[0].u_channel.false_sent == sent_before + 1, $sformatf("%s: no false word put on the line", phase));
    g_port[0].u_channel.false_words = 0;
    check_settled(phase, resets_start, '{1, 1});
  endtask

  // Port 0 starts a link reset and gets a core reset in LRR_RX, wait_cycles after its
  // IDLE went out. Port 1 may run one more link reset. With false_lr, one LRR that
  // port 1 sends after port 0 has started over becomes LR, inside the old LRR run
  // that is still on its way to port 0.
  task automatic core_reset_lrr_rx_case(input int cycles0, input int cycles1, input int wait_cycles, input bit false_lr = 1'b0);
    string phase;
    int    resets_start [2];
    int    waited;
    int    sent_before;
    phase = $sformatf("core reset in LRR_RX %0d cycles after IDLE, line delays %0d and %0d", wait_cycles, cycles0, cycles1);
    if (false_lr) begin
      phase = {phase, ", false LR in the old LRR"};
    end
    set_line_delay(cycles0, cycles1);
    #500;
    link_resets_now(resets_start);
    credit_check = 1'b0;
    write_register(0, PREG_CTRL, 16'h0039);
    waited = 0;
    while (!(g_port[0].u_port.u_link_ctrl.state == LINK_LRR_RX && tx_data[0][31:0] == OS_IDLE) && waited < 5000) begin
      @(posedge lclk64[0]);
      waited++;
    end
    check(waited < 5000, $sformatf("%s: port 0 sent no IDLE in LRR_RX", phase));
    repeat (wait_cycles) @(posedge lclk64[0]);
    @(negedge core_clk);
    core_srst_n[0] = 1'b0;
    if (false_lr) begin
      sent_before = g_port[1].u_channel.false_sent;
      while (tx_data[0][31:0] != OS_LR) @(posedge lclk64[0]);
      g_port[1].u_channel.false_from = OS_LRR;
      g_port[1].u_channel.false_to = OS_LR;
      g_port[1].u_channel.false_words = 1;
    end
    #40;
    @(negedge core_clk);
    core_srst_n[0] = 1'b1;
    if (false_lr) begin
      check(g_port[1].u_channel.false_sent == sent_before + 1, $sformatf("%s: no false word put on the line", phase));
      g_port[1].u_channel.false_words = 0;
    end
    check_settled(phase, resets_start, '{1, 2});
  endtask

  // HELD FLUSH
  // The port whose elastic store is fed by the faster clock starts a link reset,
  // and the core of one port holds flush_ack back for stall_cycles lclk cycles.
  // The faster-fed port receives LRR all that time, and its store fills with
  // nothing to delete. It then deletes fill words from the run ahead of the
  // other port's first SOF. A frame waits at each port's transmit head, and
  // both must be taken, with their R_RDYs back.
  string test_case = "";
  int    held_trials = 0;
  int    held_dropped = 0;
  int    held_full = 0;                     // trials in which the store ran full
  int    store_full [2] = '{0, 0};          // rx_clk cycles with the store full
  int    fills_seen [2] = '{-1, -1};        // fill words at the checker since the last LR or LRR
  int    run_word [2];
  int    sof_fills [2] = '{-1, -1};         // the same count at the next SOF
  int    sof_run_word [2];                  // word of the cycle in which that run started

  for (genvar p = 0; p < 2; p++) begin : g_held
    always @(posedge g_port[p].u_port.u_rx_elastic.rx_clk) begin
      if (g_port[p].u_port.u_rx_elastic.rx_srst_n && g_port[p].u_port.u_rx_elastic.full_q) begin
        store_full[p]++;
      end
    end

    always @(posedge g_port[p].u_port.u_rx_elastic.lclk) begin
      logic [3:0] kind;
      if (g_port[p].u_port.u_rx_elastic.link_srst_n && g_port[p].u_port.u_rx_elastic.ew_valid) begin
        for (int position = 0; position < 2; position++) begin
          kind = (position == 0) ? g_port[p].u_port.u_rx_elastic.ew_kind0 : g_port[p].u_port.u_rx_elastic.ew_kind1;
          if (kind inside {KIND_LR, KIND_LRR}) begin
            fills_seen[p] = 0;
          end else if (fills_seen[p] >= 0 && kind inside {KIND_IDLE, KIND_ARB_FF}) begin
            if (fills_seen[p] == 0) begin
              run_word[p] = position;
            end
            fills_seen[p]++;
          end else if (fills_seen[p] >= 0 && kind == KIND_SOF) begin
            sof_fills[p] = fills_seen[p];
            sof_run_word[p] = run_word[p];
            fills_seen[p] = -1;
          end
        end
      end
    end
  end

  task automatic held_flush_case(input int held, input int stall_cycles, input bit odd_word);
    string       phase;
    int          fast_fed;
    int          sender;
    int          taken [2];
    int          lrr_before;
    int          lrr_cycles;
    int          fills_sent;
    int          full_before;
    int          waited;
    logic [15:0] credit;
    fast_fed = (ppm > 0.0) ? 1 : 0;
    sender = 1 - fast_fed;
    if (odd_word) begin
      phase = $sformatf("flush of port %0d held %0d cycles, odd word delay", held, stall_cycles);
    end else begin
      phase = $sformatf("flush of port %0d held %0d cycles, even word delay", held, stall_cycles);
    end

    if (sender == 0) begin
      g_port[0].u_channel.odd_word = odd_word;
    end else begin
      g_port[1].u_channel.odd_word = odd_word;
    end
    waited = 0;
    while ((sender == 0 ? g_port[0].u_channel.delay_words : g_port[1].u_channel.delay_words) != int'(odd_word) && waited < 2000) begin
      #10;
      waited++;
    end
    check(waited < 2000, $sformatf("%s: line delay not reached", phase));
    #500;

    // flush_cycles counts core_clk cycles
    if (held == 0) begin
      g_port[0].u_core.flush_cycles = int'(stall_cycles * 0.588 / 0.444);
    end else begin
      g_port[1].u_core.flush_cycles = int'(stall_cycles * 0.588 / 0.444);
    end
    for (int p = 0; p < 2; p++) begin
      taken[p] = received[p];
      sof_fills[p] = -1;
    end
    lrr_before = (sender == 0) ? g_port[0].u_channel.lrr_count : g_port[1].u_channel.lrr_count;
    full_before = store_full[fast_fed];
    head_waiting[sender] = 0;

    // Queue a frame at each end as the sender leaves ACTIVE, while its admission
    // is still open, so that the frame waits at its transmit head.
    fork
      write_register(fast_fed, PREG_CTRL, 16'h0039);
      begin
        waited = 0;
        while ((sender == 0 ? g_port[0].u_port.link_active : g_port[1].u_port.link_active) && waited < 5000) begin
          @(posedge pcs_tx_clk[sender]);
          waited++;
        end
        queued[0] += 1;
        queued[1] += 1;
      end
    join

    waited = 0;
    while (!(g_port[0].u_port.link_active && g_port[1].u_port.link_active) && waited < 2 * stall_cycles + 20000) begin
      @(posedge lclk64[0]);
      waited++;
    end
    check(waited < 2 * stall_cycles + 20000, $sformatf("%s: link did not come back", phase));
    #3000;

    for (int p = 0; p < 2; p++) begin
      taken[p] = received[p] - taken[p];
    end
    lrr_cycles = ((sender == 0 ? g_port[0].u_channel.lrr_count : g_port[1].u_channel.lrr_count) - lrr_before) / 2;
    fills_sent = (sender == 0) ? g_port[0].u_channel.sof_after_lrr : g_port[1].u_channel.sof_after_lrr;
    $display("%s: port %0d sent LRR for %0d cycles, then %0d fill words, port %0d store full %0d cycles, its checker saw %0d fill words from word %0d, frames taken %0d and %0d",
             phase, sender, lrr_cycles, fills_sent, fast_fed, store_full[fast_fed] - full_before, sof_fills[fast_fed], sof_run_word[fast_fed], taken[0], taken[1]);
    held_trials++;
    if (store_full[fast_fed] > full_before) begin
      held_full++;
    end
    if (taken[fast_fed] != 1) begin
      held_dropped++;
    end
    check(lrr_cycles >= stall_cycles * 9 / 10, $sformatf("%s: LRR lasted %0d cycles", phase, lrr_cycles));
    check(head_waiting[sender], $sformatf("%s: no frame at the transmit head of port %0d when it went active", phase, sender));
    check(taken[fast_fed] == 1, $sformatf("%s: port %0d took %0d frames of port %0d, expected 1", phase, fast_fed, taken[fast_fed], sender));
    check(taken[sender] == 1, $sformatf("%s: port %0d took %0d frames of port %0d, expected 1", phase, sender, taken[sender], fast_fed));
    for (int p = 0; p < 2; p++) begin
      read_register(p, PREG_CREDIT, credit);
      check(credit[7:0] == 8'd0, $sformatf("%s: port %0d BB_Credit_CNT %0d when idle", phase, p, credit[7:0]));
    end

    g_port[0].u_core.flush_cycles = 20;
    g_port[1].u_core.flush_cycles = 20;
  endtask

  // Stalls from about one to eight times 1/ppm, with the flush held at either
  // end and both word pairings. The longest fill the store at 150 ppm and more.
  // +stall=N runs every trial at N cycles.
  task automatic held_flush_trials();
    int stalls [7] = '{6000, 9000, 12000, 16000, 20000, 30000, 40000};
    int stall;
    bit one_stall;
    int fast_fed;
    fast_fed = (ppm > 0.0) ? 1 : 0;
    one_stall = $value$plusargs("stall=%d", stall);
    if (one_stall) begin
      stalls = '{default: stall};
    end
    foreach (stalls[i]) begin
      for (int odd_word = 0; odd_word < 2; odd_word++) begin
        held_flush_case(1 - fast_fed, stalls[i], odd_word[0]);
        held_flush_case(fast_fed, stalls[i], odd_word[0]);
      end
    end
    $display("held flush: port %0d dropped the first frame in %0d of %0d trials at %0.1f ppm, its store ran full in %0d", fast_fed, held_dropped, held_trials, ppm, held_full);
    check(one_stall || held_full > 0, "held flush: no stall filled the store");
  endtask

  // LINK RESET HANGS
  // Port 0 starts a link reset, and port 1 answers from LR_RX with LRR. Before
  // port 0 has taken that LRR it goes offline, by CTRL bit 0 or by link_rst_n,
  // and it is enabled again 3 us later. Port 1 holds port 0's new LR for the run
  // that took it to LR_RX, and port 0 holds port 1's LRR for the run that it saw
  // as it left OFFLINE, so both must come back without help from port 1.
  task automatic offline_case(input int cycles, input bit by_reset, input int offline_ns);
    string       phase;
    int          resets_start [2];
    int          waited;
    logic [15:0] value;
    phase = $sformatf("port 0 offline by %s for %0d ns in LR_TX, line delays %0d", by_reset ? "link_rst_n" : "CTRL bit 0",
                      offline_ns, cycles);
    set_line_delay(cycles, cycles);
    #500;
    link_resets_now(resets_start);
    credit_check = 1'b0;
    write_register(0, PREG_CTRL, 16'h0039);
    waited = 0;
    while (!(g_port[1].u_port.u_link_ctrl.state == LINK_LR_RX && tx_data[1][31:0] == OS_LRR) && waited < 5000) begin
      @(posedge lclk64[1]);
      waited++;
    end
    check(waited < 5000, $sformatf("%s: port 1 sent no LRR", phase));
    check(g_port[0].u_port.u_link_ctrl.state == LINK_LR_TX, $sformatf("%s: port 0 left LR_TX before it went offline", phase));
    if (by_reset) begin
      link_rst_n[0] = 1'b0;
      /* verilator lint_off ZERODLY */
      #(offline_ns);
      /* verilator lint_on ZERODLY */
      link_rst_n[0] = 1'b1;
      #200;
      read_register(0, PREG_LINK, value);
      check(value[2:0] == LINK_OFFLINE, $sformatf("%s: port 0 LINK %h after its link reset", phase, value));
      #2800;
      write_register(0, PREG_LOGIN, 16'(LOGIN));
    end else begin
      write_register(0, PREG_CTRL, 16'h0030);
      #3000;
    end
    check(g_port[1].u_port.u_link_ctrl.state == LINK_LR_RX, $sformatf("%s: port 1 left LR_RX while port 0 was offline", phase));
    write_register(0, PREG_CTRL, 16'h0031);
    if (by_reset) begin
      resets_start[0] = 0;
    end
    check_settled(phase, resets_start, '{2, 1});
  endtask

  // Port 0's flush is held for 7 us in LR_TX, and port 1, whose elastic store is
  // fed by the faster clock, answers with LRR all that time, so its store is at
  // the deletion level when port 0 goes to LRR_RX. A core reset of port 0 near
  // its first IDLE can leave it one cycle of IDLE, of which port 1's store keeps
  // one word. Port 1 then sees no fill between the LRR and port 0's new LR. The
  // reset comes at offset_ps from the fall of port 0's flush_ack.
  task automatic idle_cut_case(input int cycles, input int offset_ps, output bit idle_cut);
    string   phase;
    int      resets_start [2];
    int      waited;
    int      idle_cycles;
    phase = $sformatf("core reset %0d ps from the end of a held flush, line delays %0d", offset_ps, cycles);
    set_line_delay(cycles, cycles);
    #500;
    link_resets_now(resets_start);
    credit_check = 1'b0;
    g_port[0].u_core.flush_cycles = int'(7000.0 / 0.888);
    write_register(0, PREG_CTRL, 16'h0039);
    waited = 0;
    while (!flush_ack[0] && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    check(flush_ack[0], $sformatf("%s: no flush_ack from port 0's core", phase));
    g_port[0].u_core.flush_cycles = 20;
    @(negedge flush_ack[0]);
    idle_cycles = 0;
    fork
      begin
        /* verilator lint_off ZERODLY */
        #(offset_ps * 1.0e-3);
        /* verilator lint_on ZERODLY */
        core_srst_n[0] = 1'b0;
        #40;
        core_srst_n[0] = 1'b1;
      end
      begin
        waited = 0;
        while (tx_data[0][31:0] != OS_IDLE && waited < 100) begin
          @(posedge lclk64[0]);
          waited++;
        end
        while (tx_data[0][31:0] == OS_IDLE && idle_cycles < 100) begin
          idle_cycles++;
          @(posedge lclk64[0]);
        end
      end
    join
    idle_cut = idle_cycles == 1;
    $display("%s: port 0 sent IDLE for %0d cycles (100 or more: it went active)", phase, idle_cycles);
    check_settled(phase, resets_start, '{2, 2});
  endtask

  task automatic offline_trials();
    int delays [4] = '{31, 45, 90, 95};
    int offline_lengths [2] = '{40, 240};
    foreach (delays[i]) begin
      offline_case(delays[i], 1'b0, 0);
      offline_case(delays[i], 1'b1, offline_lengths[i % 2]);
    end
    set_line_delay(0, 0);
  endtask

  // The reset sweeps 15 ns in steps of 0.5 ns, which puts it in the first IDLE
  // cycle of LRR_RX at two or three steps.
  task automatic idle_cut_trials();
    int cuts;
    bit idle_cut;
    cuts = 0;
    for (int step = 0; step < 30; step++) begin
      idle_cut_case(2, 1000 + 500 * step, idle_cut);
      cuts += int'(idle_cut);
    end
    $display("idle cut: %0d of 30 core resets left one cycle of IDLE", cuts);
    check(cuts > 0, "idle cut: no core reset left one cycle of IDLE");
    set_line_delay(0, 0);
  endtask

  // SEQUENCE
  localparam int STEADY_FRAMES = 1000;

  logic [15:0] value;
  int          resets_before [2];
  int          resent_before;
  int          aborts_before;
  int          cut_before;
  int          edges_before;
  int          sent_before [2] = '{0, 0};
  int          received_before [2] = '{0, 0};
  int          steady_deleted [2];
  int          steady_inserted [2];
  int          fast_fed;
  realtime     steady_start;
  realtime     steady_time;

  initial begin
    for (int p = 0; p < 2; p++) begin
      link_rst_n[p] = 1'b0;
      rx_rst_n[p] = 1'b0;
      core_srst_n[p] = 1'b0;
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
    g_port[0].u_channel.enabled = 1;
    g_port[1].u_channel.enabled = 1;
    credit_check = 1'b1;

    // Link up: both ports start the link reset together.
    write_register(0, PREG_CTRL, 16'h0031);
    write_register(1, PREG_CTRL, 16'h0031);
    read_register(0, PREG_CTRL, value);
    check(value == 16'h0031, $sformatf("CTRL reads %h", value));
    read_register(0, PREG_LOGIN, value);
    check(value == 16'(LOGIN), $sformatf("LOGIN reads %h", value));
    wait_active("link up");

    // Held flush case alone
    void'($value$plusargs("case=%s", test_case));
    if (!(test_case inside {"", "held_flush", "offline", "idle_cut"})) begin
      $display("BENCH FAIL: no case %s", test_case);
      $finish;
    end
    if (test_case == "offline" || test_case == "idle_cut") begin
      send_frames(10, "before the link reset cases");
      if (test_case == "offline") begin
        offline_trials();
      end else begin
        idle_cut_trials();
      end
      errors += credit_errors + model_errors[0] + model_errors[1];
      $display("%s", errors == 0 ? "BENCH PASS" : $sformatf("BENCH FAIL: %0d errors", errors));
      $finish;
    end
    if (test_case == "held_flush") begin
      send_frames(10, "before the held flush");
      held_flush_trials();
      errors += credit_errors + model_errors[0] + model_errors[1];
      $display("%s", errors == 0 ? "BENCH PASS" : $sformatf("BENCH FAIL: %0d errors", errors));
      $finish;
    end

    // Frames both ways, R_RDYs held back by the core
    send_frames(40, "traffic");
    #500;
    check(rrdys[0] >= 40 && rrdys[1] >= 40, "R_RDYs returned");
    check(bbscs[0] >= 5 && bbscr[0] >= 5, "BB_SCs and BB_SCr sent every eight");

    // One R_RDY lost toward port 0 and one frame of port 0 lost toward port 1
    credit_check = 1'b0;
    g_port[1].u_channel.drop_rrdy = 1;
    send_frames(12, "R_RDY lost");
    g_port[0].u_channel.drop_frame = 1;
    queued[0] += 1;
    send_frames(20, "frame lost");
    #500;
    read_register(0, PREG_CREDIT_RESTORED, value);
    check(value == 16'd1, $sformatf("port 0 CREDIT_RESTORED %0d", value));
    read_register(1, PREG_RRDY_RESENT, value);
    check(value == 16'd1, $sformatf("port 1 RRDY_RESENT %0d", value));
    read_register(0, PREG_CREDIT, value);
    check(value[7:0] == 8'd0, $sformatf("port 0 BB_Credit_CNT %0d when idle", value[7:0]));

    // Software link reset on port 0
    read_register(0, PREG_LINK_RESETS, value);
    resets_before[0] = int'(value);
    write_register(0, PREG_CTRL, 16'h0039);
    wait_active("software link reset");
    read_register(0, PREG_LINK_RESETS, value);
    check(int'(value) == resets_before[0] + 1, $sformatf("LINK_RESETS %0d after %0d", value, resets_before[0]));
    credit_check = 1'b1;
    send_frames(10, "after link reset");

    // An SOF of port 0 corrupted on the line at BB_SC_N 1. Port 1 drops the words
    // and the EOF that arrive outside a frame, and its next BB_SCs makes it send
    // the R_RDY of the lost frame. The link reset puts BB_SC_N 1 in use on both sides.
    credit_check = 1'b0;
    write_register(1, PREG_CTRL, 16'h0011);
    write_register(0, PREG_CTRL, 16'h0019);
    wait_active("BB_SC_N 1");
    read_register(1, PREG_RRDY_RESENT, value);
    resent_before = int'(value);
    g_port[0].u_channel.corrupt_sof = 1;
    queued[0] += 1;
    send_frames(6, "SOF corrupted");
    #500;
    check(g_port[0].u_channel.sofs_corrupted == 1, "one SOF corrupted");
    read_register(1, PREG_RRDY_RESENT, value);
    check(int'(value) == resent_before + 1, $sformatf("port 1 RRDY_RESENT %0d after %0d", value, resent_before));
    read_register(0, PREG_CREDIT, value);
    check(value[7:0] == 8'd0, $sformatf("port 0 BB_Credit_CNT %0d after the corrupted SOF", value[7:0]));
    write_register(1, PREG_CTRL, 16'h0031);
    write_register(0, PREG_CTRL, 16'h0039);
    wait_active("BB_SC_N 3 again");
    credit_check = 1'b1;
    send_frames(10, "after the corrupted SOF");

    // Rate switch to 32GFC
    write_register(0, PREG_CTRL, 16'h0033);
    write_register(1, PREG_CTRL, 16'h0033);
    #300;
    wait_active("rate switch to 32GFC");
    read_register(0, PREG_LINK, value);
    check(value[4] == 1'b1, "port 0 runs at 32GFC");
    send_frames(10, "at 32GFC");

    // Link reset of port 0 alone: its mux returns to lclk64 and its CTRL to zero.
    sent_before[0] = sofs[0] + dropped[0];
    received_before[0] = received[0];
    link_rst_n[0] = 1'b0;
    edges_before = rises[0];
    #40;
    // lclk must keep running through the reset so that the lclk domain is cleared.
    check(rises[0] - edges_before >= 3, $sformatf("%0d lclk edges during the link reset", rises[0] - edges_before));
    link_rst_n[0] = 1'b1;
    #200;
    read_register(0, PREG_LINK, value);
    check(value[4] == 1'b0 && value[2:0] == LINK_OFFLINE, $sformatf("port 0 LINK %h after its link reset", value));
    read_register(0, PREG_CTRL, value);
    check(value == 16'h0000, $sformatf("port 0 CTRL %h after its link reset", value));
    write_register(0, PREG_CTRL, 16'h0033);
    #300;
    wait_active("port 0 enabled again");
    send_frames(10, "at 32GFC after link reset");

    // Rate switch back to 64GFC
    write_register(0, PREG_CTRL, 16'h0031);
    write_register(1, PREG_CTRL, 16'h0031);
    #300;
    wait_active("rate switch to 64GFC");
    read_register(1, PREG_LINK, value);
    check(value[4] == 1'b0, "port 1 runs at 64GFC");
    send_frames(10, "at 64GFC");

    // Receive reset of port 0 alone
    read_register(0, PREG_LINK_RESETS, value);
    resets_before[0] = int'(value);
    rx_rst_n[0] = 1'b0;
    #40;
    rx_rst_n[0] = 1'b1;
    #300;
    wait_active("rx reset");
    read_register(0, PREG_LINK_RESETS, value);
    check(int'(value) == resets_before[0] + 1, $sformatf("LINK_RESETS %0d after rx reset", value));
    send_frames(10, "after rx reset");

    // Core reset of port 1 alone
    read_register(1, PREG_LINK_RESETS, value);
    resets_before[1] = int'(value);
    @(negedge core_clk);
    core_srst_n[1] = 1'b0;
    #40;
    @(negedge core_clk);
    core_srst_n[1] = 1'b1;
    #300;
    wait_active("core reset");
    read_register(1, PREG_LINK_RESETS, value);
    check(int'(value) == resets_before[1] + 1, $sformatf("LINK_RESETS %0d after core reset", value));
    read_register(1, PREG_CTRL, value);
    check(value == 16'h0031, $sformatf("CTRL kept through the core reset: %h", value));
    send_frames(10, "after core reset");

    // Counters
    for (int p = 0; p < 2; p++) begin
      read_register(p, PREG_TX_FRAMES_L, value);
      check(int'(value) == sofs[p] + dropped[p] - sent_before[p], $sformatf("port %0d TX_FRAMES %0d, %0d on the wire and %0d lost, %0d before its link reset", p, value, sofs[p], dropped[p], sent_before[p]));
      read_register(p, PREG_TX_FRAMES_H, value);
      check(value == 16'd0, "TX_FRAMES_H");
      read_register(p, PREG_RX_FRAMES_L, value);
      check(int'(value) == received[p] - received_before[p], $sformatf("port %0d RX_FRAMES %0d, %0d at the core, %0d before its link reset", p, value, received[p], received_before[p]));
      read_register(p, PREG_CRC_ERRORS, value);
      check(value == 16'd0, $sformatf("port %0d CRC_ERRORS %0d", p, value));
      read_register(p, PREG_FRAME_ERRORS, value);
      check(value == 16'd0, $sformatf("port %0d FRAME_ERRORS %0d", p, value));
    end

    // Software link reset of port 1 while it receives a frame and sends one. Port 1
    // closes the frame it receives with a frame error, and that frame must reach
    // its core before the flush starts. The frame it sends is cut with EOFa, and
    // its framer drops the rest of that frame from txq.
    credit_check = 1'b0;
    g_port[0].u_core.cut_allowed = 1;
    g_port[1].u_core.cut_allowed = 1;
    aborts_before = aborts[1];
    fork
      send_frames(20, "link reset in mid-frame");
      begin
        do begin
          @(posedge lclk64[1]);
        end while (!(g_port[1].u_port.u_rx_crc_check.open_q && tx_ctrl[1] == 8'h00));
        write_register(1, PREG_CTRL, 16'h0039);
      end
    join
    check(g_port[1].u_core.frames_cut == 1, $sformatf("port 1 core got %0d frames cut by its link reset", g_port[1].u_core.frames_cut));
    check(aborts[1] == aborts_before + 1, $sformatf("port 1 cut %0d frames it sent", aborts[1] - aborts_before));
    check(g_port[0].u_core.frames_cut == 1, $sformatf("port 0 core got %0d frames cut by EOFa", g_port[0].u_core.frames_cut));
    credit_check = 1'b1;
    send_frames(10, "after the link reset in mid-frame");

    // NOS in place of the first word of a frame toward port 1. Port 1 closes that
    // frame as one beat with a frame error and starts a link reset a cycle later,
    // so its flush must wait for the beat to pass the CRC checker and the FIFO.
    credit_check = 1'b0;
    cut_before = g_port[1].u_core.frames_cut;
    g_port[0].u_channel.nos_after_sof = 1;
    send_frames(10, "NOS after an SOF");
    check(g_port[0].u_channel.nos_sent == 1, $sformatf("%0d NOS put in a frame", g_port[0].u_channel.nos_sent));
    check(g_port[1].u_core.frames_cut == cut_before + 1, $sformatf("port 1 core got %0d frames cut by NOS", g_port[1].u_core.frames_cut - cut_before));
    credit_check = 1'b1;
    send_frames(10, "after NOS");

    // Steady run at the offset. Frames both ways at 64GFC with no reset and no
    // rate switch, so that every fill word deleted or inserted here comes from
    // the ppm offset. The store fed by the faster clock must delete and the
    // other must insert. The run takes about 33 us, eleven words of slip at
    // 200 ppm, and fails at 0 ppm.
    fast_fed = (ppm > 0.0) ? 1 : 0;
    for (int p = 0; p < 2; p++) begin
      steady_deleted[p] = store_deleted[p];
      steady_inserted[p] = store_inserted[p];
    end
    steady_start = $realtime;
    send_frames(STEADY_FRAMES, "steady run at the offset");
    steady_time = $realtime - steady_start;
    for (int p = 0; p < 2; p++) begin
      steady_deleted[p] = store_deleted[p] - steady_deleted[p];
      steady_inserted[p] = store_inserted[p] - steady_inserted[p];
    end
    check(steady_deleted[fast_fed] > 0, $sformatf("steady run: port %0d elastic store deleted no fill word at %0.1f ppm", fast_fed, ppm));
    check(steady_inserted[1 - fast_fed] > 0, $sformatf("steady run: port %0d elastic store inserted no fill word at %0.1f ppm", 1 - fast_fed, ppm));

    // Each port as the responder with a frame queued, at 64GFC and then at 32GFC
    responder_case(0, 16'h0039, "port 0 responds at 64GFC");
    responder_case(1, 16'h0039, "port 1 responds at 64GFC");
    write_register(0, PREG_CTRL, 16'h0033);
    write_register(1, PREG_CTRL, 16'h0033);
    #300;
    wait_active("rate switch to 32GFC again");
    responder_case(0, 16'h003B, "port 0 responds at 32GFC");
    responder_case(1, 16'h003B, "port 1 responds at 32GFC");

    // Faults in link resets, at 64GFC and line delays up to 120 cycles each way
    write_register(0, PREG_CTRL, 16'h0031);
    write_register(1, PREG_CTRL, 16'h0031);
    #300;
    wait_active("rate switch to 64GFC for the link reset faults");
    send_frames(5, "before the link reset faults");
    false_lr_case(0, 0);
    false_lr_case(40, 100);
    false_lr_case(120, 120);
    false_idle_case(0, 0);
    false_idle_case(60, 20);
    false_idle_case(120, 120);
    core_reset_lrr_rx_case(60, 60, 0);
    core_reset_lrr_rx_case(90, 120, 30);
    core_reset_lrr_rx_case(120, 120, 100);
    core_reset_lrr_rx_case(120, 120, 0, 1'b1);
    set_line_delay(0, 0);

    // RESULT
    for (int p = 0; p < 2; p++) begin
      errors += model_errors[p];
      $display("port %0d: %0d frames sent, %0d received, %0d cut, %0d R_RDYs, %0d BB_SCs, %0d BB_SCr, shortest lclk phase %0.3f ns", p, sofs[p], received[p], aborts[p], rrdys[p], bbscs[p], bbscr[p], shortest_phase[p]);
      $display("port %0d: %0d cycles of BB_SCr then R_RDY, %0d of BB_SCs then SOF", p, rrdy_after_bbscr[p], sof_after_bbscs[p]);
      check(shortest_phase[p] >= 0.587 * scale[p], $sformatf("port %0d lclk phase of %0.3f ns", p, shortest_phase[p]));
      $display("port %0d: elastic store deleted %0d fill words and inserted %0d, %0d and %0d of them in the steady run of %0.1f us at %0.1f ppm",
               p, store_deleted[p], store_inserted[p], steady_deleted[p], steady_inserted[p], steady_time / 1000.0, ppm);
    end
    check(most_outstanding == LOGIN, $sformatf("login credit reached: at most %0d frames out", most_outstanding));
    check(rrdy_after_bbscr[0] + rrdy_after_bbscr[1] > 0 && sof_after_bbscs[0] + sof_after_bbscs[1] > 0, "both line orders met in one cycle");
    for (int p = 0; p < 2; p++) begin
      read_register(p, PREG_LINK_RESETS, value);
      $display("port %0d: %0d link resets", p, value);
    end
    $display("longest rate switch %0.3f ns (%0.1f lclk32 cycles)", longest_switch, longest_switch / 2.352);
    check(switches == 9, $sformatf("%0d of 9 rate switches measured", switches));
    check(longest_switch < 16 * 2.352, "rate switch within 16 lclk32 cycles");
    errors += credit_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
