// Testbench of one receive pool writer whose completions the bench holds back.
module pool_writer_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PS = 888;
  localparam int WRITER = 0;
  localparam int RUN_CYCLES = 40000;
  localparam int SLOTS = 15;

  // CLOCK AND RESET
  logic core_clk;
  logic core_srst_n = 1'b0;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PS / 2) core_clk = !core_clk;
  end

  // BANK SCHEDULE, as the pool steps it
  logic [3:0] cycle_count;
  logic [3:0] cycle_next;
  logic       pair_active;
  logic [1:0] pair;
  logic       next_pair_active;
  logic [1:0] next_pair;

  assign cycle_next = cycle_count + 4'd1;
  assign pair_active = cycle_count[3:2] != 2'(WRITER);
  assign pair = cycle_count[1:0] + 2'(WRITER) - cycle_count[3:2];
  assign next_pair_active = cycle_next[3:2] != 2'(WRITER);
  assign next_pair = cycle_next[1:0] + 2'(WRITER) - cycle_next[3:2];

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      cycle_count <= 4'd0;
    end else begin
      cycle_count <= cycle_next;
    end
  end

  // DEVICE UNDER TEST
  logic         rxq_valid;
  logic         rxq_ready;
  logic [63:0]  rxq_data;
  logic         rxq_sof;
  logic         rxq_eof;
  logic         rxq_half;
  logic [1:0]   rxq_code;
  logic [1:0]   rxq_status;
  logic         alloc_req;
  logic [1:0]   alloc_sof;
  logic         alloc_ack;
  logic [3:0]   alloc_slot;
  logic [7:0]   alloc_base;
  logic         done_req;
  logic [3:0]   done_slot;
  logic [9:0]   done_length;
  logic [1:0]   done_eof;
  logic [1:0]   done_status;
  logic         done_ack;
  logic         write_fire;
  logic         write_odd;
  logic [7:0]   write_row;
  logic [255:0] write_data;

  pool_writer u_writer (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .rxq_valid        (rxq_valid),
    .rxq_ready        (rxq_ready),
    .rxq_data         (rxq_data),
    .rxq_sof          (rxq_sof),
    .rxq_eof          (rxq_eof),
    .rxq_half         (rxq_half),
    .rxq_code         (rxq_code),
    .rxq_status       (rxq_status),
    .flush            (1'b0),
    .pair_active      (pair_active),
    .pair             (pair),
    .next_pair_active (next_pair_active),
    .next_pair        (next_pair),
    .alloc_req        (alloc_req),
    .alloc_sof        (alloc_sof),
    .alloc_ack        (alloc_ack),
    .alloc_drop       (1'b0),
    .alloc_slot       (alloc_slot),
    .alloc_base       (alloc_base),
    .done_req         (done_req),
    .done_slot        (done_slot),
    .done_length      (done_length),
    .done_eof         (done_eof),
    .done_status      (done_status),
    .done_ack         (done_ack),
    .write_fire       (write_fire),
    .write_odd        (write_odd),
    .write_row        (write_row),
    .write_data       (write_data)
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

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // FRAMES
  class frame_c;
    int          seq;
    int          length;
    logic [31:0] words[];
    logic [1:0]  sof;
    logic [1:0]  eof;
    logic [1:0]  status;
  endclass

  typedef struct packed {
    logic [63:0] data;
    logic        sof;
    logic        eof;
    logic        half;
    logic [1:0]  code;
    logic [1:0]  status;
  } beat_t;

  int     seq = 0;
  frame_c sent[$];
  beat_t  beats[$];

  // One to three staging entries a frame, so that entry 0 behind a waiting
  // last entry in entry 2 is sometimes a frame's last and sometimes not.
  function automatic void queue_frame();
    frame_c frame;
    int     entries;
    beat_t  beat;

    frame = new();
    frame.seq = seq;
    seq++;
    entries = random_range(1, 3);
    frame.length = random_range((entries == 1) ? 6 : 8 * entries - 7, 8 * entries);
    frame.words = new[frame.length];
    frame.words[0] = {16'hA5A5, 16'(frame.seq)};
    for (int i = 1; i < frame.length; i++) begin
      frame.words[i] = random_word();
    end
    frame.sof = 2'(random_word());
    frame.eof = 2'(random_word());
    frame.status = 2'(random_word());
    sent.push_back(frame);

    for (int index = 0; 2 * index < frame.length; index++) begin
      beat.data[31:0] = frame.words[2 * index];
      beat.data[63:32] = (2 * index + 1 < frame.length) ? frame.words[2 * index + 1] : random_word();
      beat.sof = index == 0;
      beat.eof = 2 * index + 2 >= frame.length;
      beat.half = 2 * index + 1 >= frame.length;
      beat.code = beat.sof ? frame.sof : (beat.eof ? frame.eof : 2'(random_word()));
      beat.status = beat.eof ? frame.status : 2'(random_word());
      beats.push_back(beat);
    end
  endfunction

  // RECEIVE STREAM, nearly one beat a cycle
  bit in_reset = 1'b1;
  bit sending = 1'b0;

  always @(posedge core_clk) begin
    if (in_reset) begin
      rxq_valid <= 1'b0;
    end else begin
      if (rxq_valid && rxq_ready) begin
        void'(beats.pop_front());
      end
      if (sending && beats.size() < 8) begin
        queue_frame();
      end
      rxq_valid <= beats.size() > 0 && random_range(1, 16) > 1;
      if (beats.size() > 0) begin
        rxq_data <= beats[0].data;
        rxq_sof <= beats[0].sof;
        rxq_eof <= beats[0].eof;
        rxq_half <= beats[0].half;
        rxq_code <= beats[0].code;
        rxq_status <= beats[0].status;
      end
    end
  end

  // SLOTS, taken in turn and given back as the completions arrive
  int next_slot = 0;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      alloc_ack <= 1'b0;
    end else begin
      alloc_ack <= alloc_req && !alloc_ack;
      if (alloc_req && !alloc_ack) begin
        alloc_slot <= 4'(next_slot);
        alloc_base <= 8'(17 * next_slot);
        next_slot = (next_slot + 1) % SLOTS;
      end
    end
  end

  // BANKS, one 256-bit word for each row and pair
  logic [255:0] bank[256][4];

  always @(posedge core_clk) begin
    if (core_srst_n && write_fire) begin
      bank[write_row][pair][127:0] <= write_data[127:0];
      if (write_odd) begin
        bank[write_row][pair][255:128] <= write_data[255:128];
      end
    end
  end

  // COMPLETIONS
  // The writer's own turn comes every fourth cycle as in the pool, but the
  // bench may hold it back, which the pool never does. Only then can two
  // completions wait while the head entry meets its pair.
  bit hold_done = 1'b0;
  int frames_checked = 0;

  function automatic void check_frame(logic [3:0] slot, logic [9:0] length, logic [1:0] eof, logic [1:0] status);
    frame_c      frame;
    logic [31:0] word;
    int          base;

    if (sent.size() == 0) begin
      fail("completion with no frame sent");
      return;
    end
    frame = sent.pop_front();
    frames_checked++;
    if (int'(length) != frame.length) begin
      fail($sformatf("frame %0d completes with %0d words, sent %0d", frame.seq, length, frame.length));
      return;
    end
    if (eof != (frame.status[1] ? 2'd3 : frame.eof) || status != frame.status) begin
      fail($sformatf("frame %0d completes with EOF code %b and status %b, sent %b and %b", frame.seq, eof, status,
                     frame.eof, frame.status));
    end
    base = 17 * int'(slot);
    for (int i = 0; i < frame.length; i++) begin
      word = bank[base + i / 32][(i / 8) % 4][32 * (i % 8) +: 32];
      if (word != frame.words[i]) begin
        fail($sformatf("frame %0d word %0d is %08h, sent %08h", frame.seq, i, word, frame.words[i]));
        return;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      done_ack <= 1'b0;
    end else begin
      done_ack <= 1'b0;
      if (cycle_count[1:0] == 2'(WRITER) && done_req && !done_ack && !hold_done) begin
        done_ack <= 1'b1;
        check_frame(done_slot, done_length, done_eof, done_status);
      end
    end
  end

  // READY
  // rxq_ready must be high in exactly the cycles in which a beat can enter:
  // no entry waits for its slot, and a place is free or the head entry is
  // written in this cycle.
  bit ready_checked = 1'b0;

  always @(posedge core_clk) begin
    if (core_srst_n && ready_checked) begin
      if (rxq_ready != (!u_writer.close_wait && (u_writer.closed != 2'd3 || write_fire))) begin
        fail($sformatf("rxq_ready %b with %0d entries closed, write %b", rxq_ready, u_writer.closed, write_fire));
      end
    end
    ready_checked <= core_srst_n;
  end

  // COVER
  // All three entries closed, two completions waiting and the head at entry
  // 2 meeting its pair in the next cycle, with entry 2 and entry 0 differing
  // in their last flag (the head stays: entry 2 last; the head leaves: entry 0
  // last).
  int head_stays = 0;
  int head_leaves = 0;

  always @(posedge core_clk) begin
    if (core_srst_n && u_writer.closed_next == 2'd3 && u_writer.head_next == 2'd2
        && u_writer.done_count_next == 2'd2 && next_pair_active && u_writer.head_next_pair == next_pair
        && !u_writer.close_wait_next) begin
      if (u_writer.entry_last[2] && !u_writer.entry_last[0]) begin
        head_stays++;
      end
      if (!u_writer.entry_last[2] && u_writer.entry_last[0]) begin
        head_leaves++;
      end
    end
  end

  // SEQUENCE
  initial begin
    int unsigned seed;
    int          hold_cycles;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 64'h9E3779B97F4A7C15 ^ ({32'd0, seed} * 64'hBF58476D1CE4E5B9);
    $display("pool_writer_tb seed %0d", seed);

    repeat (20) @(negedge core_clk);
    core_srst_n = 1'b1;
    in_reset = 1'b0;
    sending = 1'b1;

    // completions held back in bursts, so that done_count sits at 2
    while (cycle < RUN_CYCLES) begin
      hold_done = 1'b1;
      hold_cycles = random_range(0, 40);
      repeat (hold_cycles) @(negedge core_clk);
      hold_done = 1'b0;
      hold_cycles = random_range(1, 12);
      repeat (hold_cycles) @(negedge core_clk);
    end

    // drain
    sending = 1'b0;
    hold_done = 1'b0;
    repeat (2000) @(negedge core_clk);
    if (sent.size() != 0 || beats.size() != 0) begin
      fail($sformatf("%0d frames never completed, %0d beats never taken", sent.size(), beats.size()));
    end

    $display("%0d frames checked, full buffer with two completions waiting: head stays %0d, head leaves %0d",
             frames_checked, head_stays, head_leaves);
    if (head_stays == 0 || head_leaves == 0) begin
      fail("the full buffer with two completions waiting was not reached in both forms");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "pool_writer_tb failed");
    end
  end

endmodule
