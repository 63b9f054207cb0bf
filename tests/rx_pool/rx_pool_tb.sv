// Unit testbench of the receive pool.
module rx_pool_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PS = 888;
  localparam int LINE_STEP = 850;             // lclk64 edges per 1125 core cycles
  localparam int LINE_WRAP = 1125;
  localparam int FRAME_GAP = 3;               // lclk cycles of CRC, EOF and fill between frames
  localparam int LOGIN_CREDIT = 3;
  localparam int RRDY_DELAY = 40;             // core cycles from rdy_count to credit at the peer
  localparam int LINE_FIFO_LIMIT = 3;         // beats the port may hold at line rate
  localparam int WATCHDOG_CYCLES = 400000;

  // CLOCK AND RESET
  logic core_clk;
  logic core_srst_n = 1'b0;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PS / 2) core_clk = !core_clk;
  end

  // DEVICE UNDER TEST
  logic [3:0]       rxq_valid;
  logic [3:0]       rxq_ready;
  logic [3:0][63:0] rxq_data;
  logic [3:0]       rxq_sof;
  logic [3:0]       rxq_eof;
  logic [3:0]       rxq_half;
  logic [3:0][1:0]  rxq_code;
  logic [3:0][1:0]  rxq_status;
  logic [3:0][5:0]  rdy_count;
  logic [3:0]       flush_req;
  logic [3:0]       flush_done;
  logic             m_axis_tvalid;
  logic             m_axis_tready;
  logic [255:0]     m_axis_tdata;
  logic [31:0]      m_axis_tkeep;
  logic             m_axis_tlast;
  logic [1:0]       m_axis_tdest;
  logic [5:0]       m_axis_tuser;
  logic [3:0][15:0] discards;
  logic [3:0]       free_slots;
  logic [3:0]       free_reserve;

  rx_pool u_dut (
    .core_clk      (core_clk),
    .core_srst_n   (core_srst_n),
    .rxq_valid     (rxq_valid),
    .rxq_ready     (rxq_ready),
    .rxq_data      (rxq_data),
    .rxq_sof       (rxq_sof),
    .rxq_eof       (rxq_eof),
    .rxq_half      (rxq_half),
    .rxq_code      (rxq_code),
    .rxq_status    (rxq_status),
    .rdy_count     (rdy_count),
    .flush_req     (flush_req),
    .flush_done    (flush_done),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .discards      (discards),
    .free_slots    (free_slots),
    .free_reserve  (free_reserve)
  );

  // RANDOM NUMBERS
  logic [63:0] rng_state;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // ERRORS
  int cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // FRAMES
  class frame_c;
    int          port;
    int          seq;
    int          length;
    logic [31:0] words[];
    logic [1:0]  sof;
    logic [1:0]  eof;
    logic [1:0]  status;
    bit          flushable;
  endclass

  typedef struct packed {
    logic [63:0] data;
    logic        sof;
    logic        eof;
    logic        half;
    logic [1:0]  code;
    logic [1:0]  status;
  } beat_t;

  function automatic beat_t frame_beat(frame_c frame, int index);
    beat_t beat;

    beat.data[31:0] = frame.words[2 * index];
    if (2 * index + 1 < frame.length) begin
      beat.data[63:32] = frame.words[2 * index + 1];
    end else begin
      beat.data[63:32] = random_word();
    end
    beat.sof = index == 0;
    beat.eof = 2 * index + 2 >= frame.length;
    beat.half = 2 * index + 1 >= frame.length;
    beat.code = beat.sof ? frame.sof : (beat.eof ? frame.eof : 2'(random_word()));
    beat.status = beat.eof ? frame.status : 2'(random_word());
    return beat;
  endfunction

  // TEST CONTROL, changed at the falling edge
  bit  port_enable[4];
  bit  misbehave[4];                          // peer ignores its credit
  bit  may_discard[4];
  bit  flushing[4];
  bit  burst;                                 // one beat every cycle, beyond line rate
  bit  line_check;                            // ports run at line rate with no backlog
  int  length_low = 6;
  int  length_high = 534;
  int  ready_pct = 100;
  bit  in_reset = 1'b1;
  int  reset_cycle = 0;
  int  release_cycle = 0;

  // PORT STATE
  beat_t       port_fifo[4][$];
  frame_c      sending[4];
  int          send_beat[4];
  int          gap[4];
  int          line_acc[4];
  int          seq[4];
  int          credit[4];
  int          credit_due[4][$];
  int          frames_started[4];             // since the last link or core reset
  int          rrdy_seen[4];
  int          fifo_peak[4];
  frame_c      expected[4][$];
  int          missing[4];
  int          flushed[4];
  int          received[4];
  int          discard_base[4];
  logic [5:0]  last_gray[4];
  int          flush_windows = 0;

  function automatic void clear_ports();
    for (int p = 0; p < 4; p++) begin
      port_fifo[p].delete();
      sending[p] = null;
      send_beat[p] = 0;
      gap[p] = 0;
      line_acc[p] = random_range(0, LINE_WRAP - 1);
      credit[p] = LOGIN_CREDIT;
      credit_due[p].delete();
      frames_started[p] = 0;
      rrdy_seen[p] = 0;
      expected[p].delete();
      last_gray[p] = 6'd0;
    end
  endfunction

  function automatic frame_c new_frame(int p);
    frame_c frame;

    frame = new();
    frame.port = p;
    frame.seq = seq[p];
    seq[p] = (seq[p] + 1) % 65536;
    frame.length = random_range(length_low, length_high);
    frame.words = new[frame.length];
    frame.words[0] = {8'hA5, 8'(p), 16'(frame.seq)};
    for (int i = 1; i < frame.length; i++) begin
      frame.words[i] = random_word();
    end
    frame.sof = 2'(random_word());
    frame.eof = 2'(random_word());
    frame.status = 2'(random_word());
    frame.flushable = 1'b0;
    return frame;
  endfunction

  // PORT LINES AND RECEIVE STREAMS
  always @(posedge core_clk) begin
    if (in_reset) begin
      rxq_valid <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        bit tick;

        if (rxq_valid[p] && rxq_ready[p]) begin
          void'(port_fifo[p].pop_front());
        end

        // credit returned by the R_RDYs the port has sent
        while (credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
          void'(credit_due[p].pop_front());
          credit[p]++;
        end

        tick = 1'b0;
        if (burst) begin
          tick = 1'b1;
        end else begin
          line_acc[p] += LINE_STEP;
          if (line_acc[p] >= LINE_WRAP) begin
            line_acc[p] -= LINE_WRAP;
            tick = 1'b1;
          end
        end

        if (tick) begin
          if (sending[p] != null) begin
            port_fifo[p].push_back(frame_beat(sending[p], send_beat[p]));
            send_beat[p]++;
          end else if (gap[p] > 0) begin
            gap[p]--;
          end else if (port_enable[p] && !flushing[p] && (credit[p] > 0 || misbehave[p])) begin
            sending[p] = new_frame(p);
            send_beat[p] = 0;
            credit[p]--;
            frames_started[p]++;
            expected[p].push_back(sending[p]);
            port_fifo[p].push_back(frame_beat(sending[p], 0));
            send_beat[p] = 1;
          end
          if (sending[p] != null && 2 * send_beat[p] >= sending[p].length) begin
            sending[p] = null;
            gap[p] = burst ? 0 : FRAME_GAP;
          end
        end

        if (port_fifo[p].size() > fifo_peak[p] && line_check) begin
          fifo_peak[p] = port_fifo[p].size();
        end
        if (port_fifo[p].size() > LINE_FIFO_LIMIT && line_check) begin
          fail($sformatf("port %0d holds %0d beats at line rate", p, port_fifo[p].size()));
        end

        rxq_valid[p] <= port_fifo[p].size() > 0;
        if (port_fifo[p].size() > 0) begin
          rxq_data[p] <= port_fifo[p][0].data;
          rxq_sof[p] <= port_fifo[p][0].sof;
          rxq_eof[p] <= port_fifo[p][0].eof;
          rxq_half[p] <= port_fifo[p][0].half;
          rxq_code[p] <= port_fifo[p][0].code;
          rxq_status[p] <= port_fifo[p][0].status;
        end
      end
    end
  end

  // R_RDY RETURN
  function automatic logic [5:0] gray_to_binary(logic [5:0] gray);
    logic [5:0] binary;

    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  always @(posedge core_clk) begin
    if (!in_reset) begin
      for (int p = 0; p < 4; p++) begin
        logic [5:0] step;

        if ($countones(rdy_count[p] ^ last_gray[p]) > 1) begin
          fail($sformatf("rdy_count %0d changed %06b to %06b", p, last_gray[p], rdy_count[p]));
        end
        step = gray_to_binary(rdy_count[p]) - gray_to_binary(last_gray[p]);
        if (step > 6'd1) begin
          fail($sformatf("rdy_count %0d stepped by %0d", p, step));
        end
        if (step == 6'd1) begin
          rrdy_seen[p]++;
          credit_due[p].push_back(cycle + RRDY_DELAY);
          if (flush_done[p]) begin
            fail($sformatf("rdy_count %0d moved after flush_done", p));
          end
        end
        if (rrdy_seen[p] > frames_started[p]) begin
          fail($sformatf("port %0d owes %0d R_RDYs for %0d frames", p, rrdy_seen[p], frames_started[p]));
        end
        last_gray[p] = rdy_count[p];
      end
    end
  end

  // HOST
  always @(posedge core_clk) begin
    m_axis_tready <= random_range(1, 100) <= ready_pct;
  end

  logic         held_valid = 1'b0;
  logic [255:0] held_data;
  logic [31:0]  held_keep;
  logic         held_last;
  logic [1:0]   held_dest;
  logic [5:0]   held_user;
  logic [31:0]  rx_words[$];
  int           rx_port = -1;
  logic [1:0]   rx_sof;
  int           beats_taken = 0;
  int           frames_left[4] = '{0, 0, 0, 0};
  logic [3:0]   flush_seen = 4'd0;            // flush_req at the previous edge

  always @(posedge core_clk) begin
    if (in_reset) begin
      held_valid <= 1'b0;
      rx_words.delete();
      rx_port = -1;
      if (m_axis_tvalid && cycle > reset_cycle + 1) begin
        fail("m_axis_tvalid high in reset");
      end
    end else begin
      if (m_axis_tvalid && cycle - release_cycle < 8) begin
        fail("m_axis_tvalid high within 8 cycles of reset");
      end

      // a beat offered and not taken must stay as it is
      if (held_valid) begin
        if (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tkeep != held_keep
            || m_axis_tlast != held_last || m_axis_tdest != held_dest || m_axis_tuser != held_user) begin
          fail("m_axis beat changed before it was taken");
        end
      end
      // A flush drops every frame of its port that has not started on m_axis.
      if (m_axis_tvalid && !held_valid && rx_port < 0 && flush_seen[m_axis_tdest]) begin
        fail($sformatf("a frame of port %0d started on m_axis during its flush", m_axis_tdest));
      end

      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_keep <= m_axis_tkeep;
      held_last <= m_axis_tlast;
      held_dest <= m_axis_tdest;
      held_user <= m_axis_tuser;

      if (m_axis_tvalid && m_axis_tready) begin
        beats_taken++;
        take_beat();
      end
    end
    flush_seen <= flush_req;
  end

  function automatic void take_beat();
    int words;

    if (rx_port < 0) begin
      rx_port = int'(m_axis_tdest);
      rx_sof = m_axis_tuser[1:0];
    end else if (rx_port != int'(m_axis_tdest)) begin
      fail("m_axis_tdest changed within a frame");
    end

    words = 0;
    for (int i = 0; i < 8; i++) begin
      if (m_axis_tkeep[4 * i +: 4] == 4'hF) begin
        if (words != i) begin
          fail("m_axis_tkeep has a gap");
        end
        words++;
        rx_words.push_back(m_axis_tdata[32 * i +: 32]);
      end else if (m_axis_tkeep[4 * i +: 4] != 4'h0) begin
        fail("m_axis_tkeep covers part of a word");
      end
    end
    if (!m_axis_tlast && words != 8) begin
      fail("m_axis beat before the last is not full");
    end

    if (m_axis_tlast) begin
      frames_left[rx_port]++;
      check_frame(rx_port, m_axis_tuser);
      rx_words.delete();
      rx_port = -1;
    end
  endfunction

  function automatic void check_frame(int p, logic [5:0] last_user);
    frame_c frame;
    logic [1:0] eof_expected;
    int     frame_seq;

    if (rx_words.size() == 0 || rx_words[0][31:16] != {8'hA5, 8'(p)}) begin
      fail($sformatf("frame on m_axis for port %0d has no valid identifier", p));
      return;
    end
    frame_seq = int'(rx_words[0][15:0]);
    while (expected[p].size() > 0 && expected[p][0].seq != frame_seq) begin
      frame = expected[p].pop_front();
      if (frame.flushable) begin
        flushed[p]++;
      end else begin
        missing[p]++;
      end
    end
    if (expected[p].size() == 0) begin
      fail($sformatf("port %0d frame %0d not expected", p, frame_seq));
      return;
    end
    frame = expected[p].pop_front();
    received[p]++;

    if (rx_words.size() != frame.length) begin
      fail($sformatf("port %0d frame %0d has %0d words, sent %0d", p, frame_seq, rx_words.size(), frame.length));
      return;
    end
    for (int i = 0; i < frame.length; i++) begin
      if (rx_words[i] != frame.words[i]) begin
        fail($sformatf("port %0d frame %0d word %0d is %08h, sent %08h", p, frame_seq, i, rx_words[i], frame.words[i]));
        return;
      end
    end
    // A last beat with the frame error bit gives EOFa, whatever EOF code it carried (specification,
    // Receive pool).
    eof_expected = frame.status[1] ? 2'd3 : frame.eof;
    if (rx_sof != frame.sof || last_user[3:2] != eof_expected || last_user[5:4] != frame.status) begin
      fail($sformatf("port %0d frame %0d codes %b/%b/%b, sent %b/%b/%b, expected EOF code %b", p, frame_seq,
                     rx_sof, last_user[3:2], last_user[5:4], frame.sof, frame.eof, frame.status, eof_expected));
    end
  endfunction

  // RESET VALUES
  always @(posedge core_clk) begin
    if (in_reset && cycle > reset_cycle + 1 && !core_srst_n) begin
      if (rxq_ready != 4'd0 || flush_done != 4'd0 || rdy_count != '0) begin
        fail("rxq_ready, flush_done or rdy_count set in reset");
      end
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // A run that stops making progress fails instead of hanging.
  always @(posedge core_clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: still running after %0d cycles, %0d errors", cycle, errors);
      $fatal(1, "rx_pool_tb timed out");
    end
  end

  // SEQUENCE
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apply_reset(int length);
    in_reset = 1'b1;
    core_srst_n = 1'b0;
    reset_cycle = cycle;
    wait_cycles(length);
    clear_ports();
    for (int p = 0; p < 4; p++) begin
      discard_base[p] = 0;
      missing[p] = 0;
    end
    core_srst_n = 1'b1;
    in_reset = 1'b0;
    release_cycle = cycle;
  endtask

  task automatic run_flush(int p);
    int waited;

    flushing[p] = 1'b1;
    flush_req[p] = 1'b1;
    foreach (expected[p][i]) begin
      expected[p][i].flushable = 1'b1;
    end
    waited = 0;
    while (!flush_done[p]) begin
      wait_cycles(1);
      waited++;
      if (!rxq_ready[p]) begin
        fail($sformatf("rxq_ready %0d low during its flush", p));
      end
      if (waited > 40000) begin
        fail($sformatf("flush of port %0d never done", p));
        break;
      end
    end

    // The link reset gives the peer its full credit back and the port takes
    // rdy_count as its count of R_RDYs sent.
    while (expected[p].size() > 0) begin
      void'(expected[p].pop_front());
      flushed[p]++;
    end
    credit[p] = LOGIN_CREDIT;
    credit_due[p].delete();
    frames_started[p] = 0;
    rrdy_seen[p] = 0;
    flush_windows++;

    wait_cycles(random_range(2, 60));
    while (sending[p] != null || port_fifo[p].size() > 0) begin
      wait_cycles(1);
    end
    flush_req[p] = 1'b0;
    wait_cycles(2);
    if (flush_done[p]) begin
      fail($sformatf("flush_done %0d still high after flush_req fell", p));
    end
    flushing[p] = 1'b0;
  endtask

  task automatic drain();
    int idle;

    for (int p = 0; p < 4; p++) begin
      port_enable[p] = 1'b0;
    end
    ready_pct = 100;
    idle = 0;
    while (idle < 400) begin
      wait_cycles(1);
      idle++;
      for (int p = 0; p < 4; p++) begin
        if (sending[p] != null || port_fifo[p].size() > 0) begin
          idle = 0;
        end
      end
      if (m_axis_tvalid) begin
        idle = 0;
      end
    end
  endtask

  function automatic int rrdy_total();
    return rrdy_seen[0] + rrdy_seen[1] + rrdy_seen[2] + rrdy_seen[3];
  endfunction

  task automatic final_checks(string when);
    for (int p = 0; p < 4; p++) begin
      while (expected[p].size() > 0) begin
        frame_c frame;

        frame = expected[p].pop_front();
        if (frame.flushable) begin
          flushed[p]++;
        end else begin
          missing[p]++;
        end
      end
      if (32'(discards[p]) - discard_base[p] != missing[p]) begin
        fail($sformatf("%s: port %0d counts %0d discards, %0d frames missing", when, p,
                       32'(discards[p]) - discard_base[p], missing[p]));
      end
      if (missing[p] != 0 && !may_discard[p]) begin
        fail($sformatf("%s: port %0d lost %0d frames of a peer that kept to its credit", when, p, missing[p]));
      end
      if (rrdy_seen[p] != frames_started[p]) begin
        fail($sformatf("%s: port %0d returned %0d R_RDYs for %0d frames", when, p, rrdy_seen[p],
                       frames_started[p]));
      end
    end
    if (free_slots != 4'd15 || free_reserve != 4'd3) begin
      fail($sformatf("%s: pool shows %0d free slots and %0d free reserve", when, free_slots, free_reserve));
    end
  endtask

  initial begin
    int unsigned seed;
    int          start_cycle;
    int          start_beats;
    int          start_rrdy;
    int          fullest;
    int          waited;
    int          first_frame;
    int          taken;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 64'h9E3779B97F4A7C15 ^ ({32'd0, seed} * 64'hBF58476D1CE4E5B9);
    $display("rx_pool_tb seed %0d", seed);

    flush_req = 4'd0;
    burst = 1'b0;
    line_check = 1'b1;
    for (int p = 0; p < 4; p++) begin
      port_enable[p] = 1'b0;
      misbehave[p] = 1'b0;
      may_discard[p] = 1'b0;
      flushing[p] = 1'b0;
      seq[p] = 0;
      flushed[p] = 0;
      received[p] = 0;
      fifo_peak[p] = 0;
    end
    clear_ports();
    apply_reset(20);

    // LINE RATE, host always ready
    $display("cycle %0d: line rate", cycle);
    for (int p = 0; p < 4; p++) begin
      port_enable[p] = 1'b1;
    end
    wait_cycles(2000);
    start_cycle = cycle;
    start_beats = beats_taken;
    wait_cycles(20000);
    $display("line rate: %0d beats in %0d cycles on m_axis, peak port FIFO %0d/%0d/%0d/%0d",
             beats_taken - start_beats, cycle - start_cycle, fifo_peak[0], fifo_peak[1], fifo_peak[2],
             fifo_peak[3]);

    // HOST BACK-PRESSURE
    $display("cycle %0d: host back-pressure", cycle);
    for (int step = 0; step < 40; step++) begin
      ready_pct = random_range(40, 100);
      wait_cycles(500);
    end

    // FLUSH IN MID-TRAFFIC
    $display("cycle %0d: flushes", cycle);
    ready_pct = 85;
    wait_cycles(random_range(100, 1000));
    run_flush(1);
    wait_cycles(random_range(100, 1000));
    ready_pct = 50;
    run_flush(3);
    wait_cycles(random_range(100, 1000));
    ready_pct = 0;
    wait_cycles(400);
    fork
      run_flush(0);
      begin
        wait_cycles(300);
        ready_pct = 90;
      end
    join
    ready_pct = 90;
    wait_cycles(3000);

    // A frame that leaves while the reserve is taken owes its R_RDY as it
    // frees its slot. Flush its port one to three cycles after it leaves, so
    // that one flush starts while that R_RDY is still pending.
    for (int offset = 1; offset <= 3; offset++) begin
      ready_pct = 0;
      wait_cycles(1500);
      ready_pct = 100;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (!(m_axis_tvalid && m_axis_tready && m_axis_tlast && m_axis_tdest == 2'd2) && waited < 20000);
      if (waited == 20000) begin
        fail("no frame of port 2 left while the host took every beat");
      end
      repeat (offset) @(negedge core_clk);
      run_flush(2);
      wait_cycles(2000);
    end

    // FLUSH WHILE THE HOST STALLS
    // Port 0's first frame waits on m_axis and the reader has fetched the
    // next. The flush drops that one and ends once the waiting frame has
    // left, though the host stalls again right after it.
    $display("cycle %0d: flush while the host stalls", cycle);
    drain();
    length_low = 6;
    length_high = 24;
    ready_pct = 0;
    first_frame = frames_started[0];
    port_enable[0] = 1'b1;
    waited = 0;
    while (frames_started[0] < first_frame + 3 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    port_enable[0] = 1'b0;
    while (sending[0] != null || port_fifo[0].size() > 0) begin
      wait_cycles(1);
    end
    wait_cycles(200);
    if (frames_started[0] != first_frame + 3 || !m_axis_tvalid || m_axis_tdest != 2'd0) begin
      fail("port 0 has no frame waiting on m_axis with two behind it");
    end
    taken = frames_left[0];
    fork
      run_flush(0);
      begin
        wait_cycles(200);
        if (flush_done[0]) begin
          fail("flush of port 0 done while its frame waited on m_axis");
        end
        ready_pct = 100;
        waited = 0;
        while (frames_left[0] == taken && waited < 1000) begin
          wait_cycles(1);
          waited++;
        end
        ready_pct = 0;
        waited = 0;
        while (!flush_done[0] && flushing[0] && waited < 300) begin
          wait_cycles(1);
          waited++;
        end
        if (waited == 300) begin
          fail("flush of port 0 still waits after its frame on m_axis has left");
        end
        if (frames_left[0] != taken + 1) begin
          fail($sformatf("%0d frames of port 0 left m_axis during its flush, expected 1", frames_left[0] - taken));
        end
        ready_pct = 100;
      end
    join
    length_low = 6;
    length_high = 534;
    for (int p = 0; p < 4; p++) begin
      port_enable[p] = 1'b1;
    end
    wait_cycles(2000);

    // STALLED HOST, every peer within its credit. With three credits a peer
    // can fill only its own three slots, so a full pool shows that the
    // reserve backed early R_RDYs.
    $display("cycle %0d: stalled host", cycle);
    ready_pct = 0;
    wait_cycles(4);
    start_rrdy = rrdy_total();
    fullest = 15;
    for (int step = 0; step < 5000; step++) begin
      wait_cycles(1);
      if (int'(free_slots) < fullest) begin
        fullest = int'(free_slots);
      end
    end
    $display("stalled host: %0d R_RDYs while no frame left, %0d slots left free", rrdy_total() - start_rrdy,
             fullest);
    if (fullest != 0) begin
      fail("the reserve did not back early R_RDYs while the host stalled");
    end
    ready_pct = 100;
    wait_cycles(2000);

    // STALLED HOST, port 2's peer ignores its credit
    $display("cycle %0d: port 2 over credit", cycle);
    ready_pct = 0;
    misbehave[2] = 1'b1;
    may_discard[2] = 1'b1;
    line_check = 1'b0;
    wait_cycles(6000);
    misbehave[2] = 1'b0;
    ready_pct = 100;
    wait_cycles(3000);
    $display("stalled host with port 2 over its credit: %0d frames of port 2 discarded", discards[2]);
    if (discards[2] == 16'd0) begin
      fail("no frame of port 2 was discarded while the host stalled");
    end

    // SHORT FRAMES AT LINE RATE
    $display("cycle %0d: short frames at line rate", cycle);
    line_check = 1'b1;
    length_low = 6;
    length_high = 40;
    ready_pct = 100;
    wait_cycles(6000);

    // SHORT FRAMES AT ONE BEAT A CYCLE
    $display("cycle %0d: short frames in bursts", cycle);
    line_check = 1'b0;
    length_low = 6;
    length_high = 40;
    burst = 1'b1;
    ready_pct = 95;
    wait_cycles(4000);
    run_flush(1);
    wait_cycles(4000);
    burst = 1'b0;
    length_low = 6;
    length_high = 534;

    drain();
    final_checks("after traffic");

    // CORE RESET IN MID-TRAFFIC
    $display("cycle %0d: core reset", cycle);
    for (int p = 0; p < 4; p++) begin
      port_enable[p] = 1'b1;
    end
    ready_pct = 70;
    wait_cycles(random_range(3000, 5000));
    apply_reset(16);
    for (int p = 0; p < 4; p++) begin
      port_enable[p] = 1'b1;
    end
    wait_cycles(8000);
    drain();
    final_checks("after reset");

    $display("frames received %0d/%0d/%0d/%0d, discarded %0d/%0d/%0d/%0d, flushed %0d/%0d/%0d/%0d in %0d flushes",
             received[0], received[1], received[2], received[3], discards[0], discards[1], discards[2],
             discards[3], flushed[0], flushed[1], flushed[2], flushed[3], flush_windows);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "rx_pool_tb failed");
    end
  end

endmodule
