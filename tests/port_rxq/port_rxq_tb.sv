// One port with a link partner and a core side that holds back rxq.
`timescale 1ns / 1ps

module port_rxq_tb #(
  parameter int CDC_DEPTH = 8
);

  import fcle_pkg::*;
  import port_rxq_pkg::*;

  localparam int LOGIN = 3;
  localparam int ROUNDS = 15;

  // CLOCKS
  // The partner's clock runs up to 100 ppm off the port's line clock, by seed.
  real  ppm;
  real  peer_half;
  logic lclk64 = 1'b0;
  logic lclk32 = 1'b0;
  logic peer_clk = 1'b0;
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    ppm = real'($urandom_range(200)) - 100.0;
    peer_half = 0.588 * (1.0 + ppm * 1.0e-6);
  end

  always #0.588 lclk64 = !lclk64;
  always @(posedge lclk64) lclk32 <= !lclk32;
  always #0.444 core_clk = !core_clk;
  always #5 scan_clk = !scan_clk;

  /* verilator lint_off ZERODLY */
  initial begin
    #0.3;
    forever begin
      #(peer_half);
      peer_clk = !peer_clk;
    end
  end
  /* verilator lint_on ZERODLY */

  // PORT
  logic        link_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        core_srst_n = 1'b0;
  logic [3:0]  scan_out;
  logic        pcs_tx_clk;
  logic [63:0] tx_data;
  logic [7:0]  tx_ctrl;
  logic [63:0] rx_data;
  logic [7:0]  rx_ctrl;
  logic        rxq_valid;
  logic        rxq_ready;
  logic [63:0] rxq_data;
  logic        rxq_sof;
  logic        rxq_eof;
  logic        rxq_half;
  logic [1:0]  rxq_code;
  logic [1:0]  rxq_status;
  logic        txq_ready;
  logic [5:0]  rdy_count;
  logic        flush_req;
  logic        flush_ack;
  logic        cfg_req;
  logic        cfg_write;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic        cfg_ack;
  logic [15:0] sts_rdata;

  fcle_port #(
    .CDC_DEPTH (CDC_DEPTH)
  ) u_port (
    .lclk64      (lclk64),
    .lclk32      (lclk32),
    .core_clk    (core_clk),
    .rx_clk      (peer_clk),
    .scan_clk    (scan_clk),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .link_rst_n  (link_rst_n),
    .rx_rst_n    (rx_rst_n),
    .core_srst_n (core_srst_n),
    .rx_data     (rx_data),
    .rx_ctrl     (rx_ctrl),
    .pcs_tx_clk  (pcs_tx_clk),
    .tx_data     (tx_data),
    .tx_ctrl     (tx_ctrl),
    .rxq_valid   (rxq_valid),
    .rxq_ready   (rxq_ready),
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
    .rdy_count   (rdy_count),
    .flush_req   (flush_req),
    .flush_ack   (flush_ack),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .sts_rdata   (sts_rdata)
  );

  peer_model #(
    .LOGIN (LOGIN)
  ) u_peer (
    .clk     (peer_clk),
    .rx_data (rx_data),
    .rx_ctrl (rx_ctrl),
    .tx_clk  (pcs_tx_clk),
    .tx_data (tx_data),
    .tx_ctrl (tx_ctrl)
  );

  int errors = 0;

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      $display("ERROR %s", text);
      errors++;
    end
  endtask

  // EXPECTED FRAMES
  // Every frame handed to the partner is kept here in line order, and the core
  // side takes them off as they close on rxq.
  frame_t expected [$];
  int frames_queued = 0;

  // RXQ SINK
  // A frame's last beat has rxq_eof. A frame without the frame error bit must
  // be whole. One with it was cut, and only the words ahead of its last beat are
  // the frame's. Each closed frame owes one R_RDY.
  logic hold = 1'b0;
  int   duty = 100;                         // percent of cycles with rxq_ready high after a hold
  int   frames_received = 0;
  int   frames_cut = 0;
  int   frames_one_beat = 0;                // cut frames of a single beat
  int   rdy_pending = 0;
  int   rdy_binary = 0;
  bit   in_frame = 0;
  int   word_index = 0;
  frame_t current;

  initial begin
    rxq_ready = 1'b0;
    rdy_count = '0;
  end

  task automatic take_beat();
    logic [31:0] word;
    bit          cut;
    int          kept;

    if (rxq_sof) begin
      if (in_frame) begin
        $display("ERROR rxq: SOF inside frame %0d at %0t", current.id, $time);
        errors++;
      end
      if (expected.size() == 0) begin
        $display("ERROR rxq: frame start with no frame expected at %0t", $time);
        errors++;
        return;
      end
      current = expected.pop_front();
      in_frame = 1;
      word_index = 0;
      if (rxq_code != current.sof_code) begin
        $display("ERROR rxq: frame %0d has SOF code %0d, sent %0d", current.id, rxq_code, current.sof_code);
        errors++;
      end
    end else if (!in_frame) begin
      $display("ERROR rxq: beat outside a frame at %0t", $time);
      errors++;
      return;
    end

    // Words of every beat but the last of a cut frame
    cut = rxq_eof && rxq_status[STATUS_FRAME_ERROR];
    if (!cut) begin
      kept = (rxq_eof && rxq_half) ? 1 : 2;
      for (int half = 0; half < kept; half++) begin
        word = rxq_data[32 * half +: 32];
        if (word_index >= current.words) begin
          $display("ERROR rxq: frame %0d has more than %0d words", current.id, current.words);
          errors++;
        end else if (word != frame_word(current.id, word_index)) begin
          $display("ERROR rxq: frame %0d word %0d is %h at %0t", current.id, word_index, word, $time);
          errors++;
        end
        word_index++;
      end
    end

    if (rxq_eof) begin
      in_frame = 0;
      frames_received++;
      rdy_pending++;
      if (cut) begin
        if (current.crc) begin
          frames_cut++;
          frames_one_beat += rxq_sof;
        end
        if (!rxq_sof && rxq_code != EOF_A) begin
          $display("ERROR rxq: cut frame %0d ends with EOF code %0d", current.id, rxq_code);
          errors++;
        end
      end else if (!current.crc) begin
        $display("ERROR rxq: runt frame %0d without the frame error bit", current.id);
        errors++;
      end else if (word_index != current.words || rxq_status != 2'b00 || rxq_code != current.eof_code) begin
        $display("ERROR rxq: frame %0d ends after %0d of %0d words, status %b, EOF code %0d",
                 current.id, word_index, current.words, rxq_status, rxq_code);
        errors++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      rxq_ready <= 1'b0;
      rdy_count <= '0;
    end else begin
      if (rxq_valid && rxq_ready) begin
        take_beat();
      end
      rxq_ready <= !hold && ($urandom_range(99) < duty);

      // One step of rdy_count a cycle at most, never while flushed
      if (rdy_pending > 0 && !flush_ack && $urandom_range(3) == 0) begin
        rdy_pending--;
        rdy_binary = (rdy_binary + 1) % 64;
        rdy_count <= 6'(rdy_binary ^ (rdy_binary >> 1));
      end
    end
  end

  // An rxq beat must not change while it waits.
  logic        waiting = 1'b0;
  logic [70:0] waiting_beat;

  always @(posedge core_clk) begin
    if (core_srst_n && waiting && {rxq_valid, rxq_status, rxq_code, rxq_half, rxq_eof, rxq_sof, rxq_data} != {1'b1, waiting_beat}) begin
      $display("ERROR rxq: beat changed while rxq_ready was low at %0t", $time);
      errors++;
    end
    waiting <= core_srst_n && rxq_valid && !rxq_ready;
    waiting_beat <= {rxq_status, rxq_code, rxq_half, rxq_eof, rxq_sof, rxq_data};
  end

  // FLUSH RESPONDER
  logic flush_meta;
  logic flush_seen;

  initial begin
    flush_ack = 1'b0;
  end

  always @(posedge core_clk) begin
    flush_meta <= flush_req;
    flush_seen <= flush_meta;
    if (!core_srst_n) begin
      flush_ack <= 1'b0;
    end else if (flush_seen && !flush_ack) begin
      rdy_pending = 0;
      flush_ack <= 1'b1;
    end else if (!flush_seen && flush_ack) begin
      flush_ack <= 1'b0;
    end
  end

  // REGISTER ACCESS
  logic ack_meta;
  logic ack_seen;

  always @(posedge core_clk) begin
    ack_meta <= cfg_ack;
    ack_seen <= ack_meta;
  end

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  task automatic access(input logic write, input logic [3:0] address, input logic [15:0] value, output logic [15:0] result);
    int waited;
    @(negedge core_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = value;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!ack_seen && waited < 2000);
    check(ack_seen, $sformatf("no cfg_ack for register %0d", address));
    result = sts_rdata;
    @(negedge core_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (ack_seen && waited < 2000);
  endtask

  task automatic write_register(input logic [3:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    access(1'b1, address, value, ignored);
  endtask

  task automatic read_register(input logic [3:0] address, output logic [15:0] value);
    access(1'b0, address, 16'd0, value);
  endtask

  // ROUNDS
  // Frame lengths by round kind: 0 short, 1 mixed, 2 long, 3 runts among short
  // ones, 4 a long frame and then two short ones or runts at the least gap.
  function automatic frame_t make_frame(input int kind, input int index);
    frame_t frame;
    frame.id = frames_queued;
    frame.crc = 1'b1;
    frame.sof_code = 2'($urandom_range(3));
    frame.eof_code = 2'($urandom_range(2));
    case (kind)
      0: frame.words = $urandom_range(12, MIN_FRAME_WORDS);
      1: frame.words = $urandom_range(MAX_FRAME_WORDS, MIN_FRAME_WORDS);
      2: frame.words = $urandom_range(MAX_FRAME_WORDS, MAX_FRAME_WORDS - 100);
      4: begin
        if (index == 0) begin
          frame.words = $urandom_range(MAX_FRAME_WORDS, 100);
        end else if ($urandom_range(1) == 0) begin
          frame.words = $urandom_range(MIN_FRAME_WORDS - 1);
          frame.crc = 1'b0;
        end else begin
          frame.words = MIN_FRAME_WORDS;
        end
      end
      default: begin
        if ($urandom_range(1) == 0) begin
          frame.words = $urandom_range(MIN_FRAME_WORDS - 1);
          frame.crc = 1'b0;
        end else begin
          frame.words = $urandom_range(9, MIN_FRAME_WORDS);
        end
      end
    endcase
    frames_queued++;
    return frame;
  endfunction

  task automatic run_round(input int round, input int kind, input int hold_ns);
    frame_t frame;
    int received_before;
    int cut_before;
    int waited;

    received_before = frames_received;
    cut_before = frames_cut;
    if (hold_ns > 0) begin
      hold = 1'b1;
      @(posedge core_clk);
      @(posedge core_clk);
    end
    u_peer.gap_most = (kind == 4) ? 2 : 6;
    for (int i = 0; i < LOGIN; i++) begin
      frame = make_frame(kind, i);
      expected.push_back(frame);
      u_peer.to_send.push_back(frame);
    end
    if (hold_ns > 0) begin
      repeat (hold_ns) #1;
      duty = $urandom_range(1) == 0 ? 100 : $urandom_range(60, 10);
      hold = 1'b0;
    end

    // Every frame on rxq and every credit back at the partner
    waited = 0;
    while ((frames_received < frames_queued || u_peer.credit_count != 0 || u_peer.to_send.size() != 0) && waited < 20000) begin
      #1;
      waited++;
    end
    check(frames_received == frames_queued, $sformatf("round %0d: %0d of %0d frames on rxq", round, frames_received - received_before, LOGIN));
    check(hold_ns > 0 || frames_cut == cut_before, $sformatf("round %0d: %0d frames cut with rxq free", round, frames_cut - cut_before));
    check(u_peer.credit_count == 0 && u_peer.to_send.size() == 0,
          $sformatf("round %0d: the partner has %0d of %0d credits back", round, LOGIN - u_peer.credit_count, LOGIN));
    $display("round %0d: kind %0d, rxq held %0d ns then ready %0d%%, %0d frames on rxq, %0d cut, partner credit %0d of %0d at %0t",
             round, kind, hold_ns, duty, frames_received - received_before, frames_cut - cut_before,
             LOGIN - u_peer.credit_count, LOGIN, $time);
    duty = 100;
    if (frames_received != frames_queued) begin
      // The rest of the run would only count the same loss again.
      finish();
    end
  endtask

  task automatic finish();
    logic [15:0] value;
    read_register(PREG_RX_FRAMES_L, value);
    check(int'(value) == frames_received, $sformatf("RX_FRAMES %0d, %0d frames on rxq", value, frames_received));
    check(u_peer.rrdys == frames_received, $sformatf("%0d R_RDYs for %0d frames", u_peer.rrdys, frames_received));
    $display("depth %0d, %0.0f ppm: %0d frames sent, %0d on rxq, %0d cut (%0d of one beat), %0d R_RDYs",
             CDC_DEPTH, ppm, u_peer.frames_sent, frames_received, frames_cut, frames_one_beat, u_peer.rrdys);
    errors += u_peer.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // SEQUENCE
  logic [15:0] value;
  int          tries;
  int          kind;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    #50;
    link_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    @(negedge core_clk);
    core_srst_n = 1'b1;
    #50;

    // Link up, the port as the initiator
    write_register(PREG_LOGIN, 16'(LOGIN));
    write_register(PREG_CTRL, 16'h0001);
    tries = 0;
    do begin
      #200;
      read_register(PREG_LINK, value);
      tries++;
    end while (value[2:0] != LINK_ACTIVE && tries < 50);
    check(value[2:0] == LINK_ACTIVE && u_peer.state == u_peer.PEER_ACTIVE, $sformatf("link up: LINK %h", value));
    if (value[2:0] != LINK_ACTIVE) begin
      finish();
    end
    $display("link up at %0t", $time);

    // Rounds of three frames: every third with rxq free, the others with rxq
    // held for 1 to 3 us.
    for (int round = 0; round < ROUNDS; round++) begin
      kind = round % 5;
      run_round(round, kind, (round % 3 == 0) ? 0 : $urandom_range(3000, 1000));
    end
    check(frames_cut > 0, "no frame was cut by the full receive FIFO");
    finish();
  end

  initial begin
    #500000;
    $display("BENCH FAIL: timeout");
    $finish;
  end

endmodule
