// Testbench of the host transmit path: random frames for four ports, readers at line rate, flushes.
`timescale 1ps / 1ps

module tx_buffer_tb;

  localparam int CORE_PS = 888;
  localparam int FRAME_GAP = 2;                 // lclk cycles the framer spends between frames
  localparam int HOST_GAP = 3;
  localparam int ROOM_WORDS = 134;
  localparam int FRAMES = 8;
  localparam int HISTORY = 8;

  logic             clk;
  logic             srst_n;

  logic             s_axis_tvalid;
  logic             s_axis_tready;
  logic [255:0]     s_axis_tdata;
  logic [31:0]      s_axis_tkeep;
  logic             s_axis_tlast;
  logic [1:0]       s_axis_tdest;
  logic [3:0]       s_axis_tuser;

  logic             beat_valid;
  logic             beat_ready;
  logic [255:0]     beat_data;
  logic [1:0]       beat_port;
  logic             beat_first;
  logic             beat_last;
  logic [1:0]       beat_sof_code;
  logic [1:0]       beat_eof_code;
  logic [3:0]       beat_words;
  logic             book_valid;
  logic [1:0]       book_port;
  logic             book_first;
  logic [3:0]       room;

  logic [3:0]       txq_valid;
  logic [3:0]       txq_ready;
  logic [3:0][63:0] txq_data;
  logic [3:0]       txq_sof;
  logic [3:0]       txq_eof;
  logic [3:0]       txq_half;
  logic [3:0][1:0]  txq_code;
  logic [3:0]       flush_req;
  logic [3:0]       flush_done;

  // INPUTS FOR THE NEXT CYCLE
  logic         next_s_axis_tvalid;
  logic [255:0] next_s_axis_tdata;
  logic [31:0]  next_s_axis_tkeep;
  logic         next_s_axis_tlast;
  logic [1:0]   next_s_axis_tdest;
  logic [3:0]   next_s_axis_tuser;
  logic [3:0]   next_txq_ready;
  logic [3:0]   next_flush_req;

  // DUT
  axis_tx_in u_axis_tx_in (
    .clk           (clk),
    .srst_n        (srst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_port     (beat_port),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_sof_code (beat_sof_code),
    .beat_eof_code (beat_eof_code),
    .beat_words    (beat_words),
    .book_valid    (book_valid),
    .book_port     (book_port),
    .book_first    (book_first)
  );

  tx_buffer u_tx_buffer (
    .clk           (clk),
    .srst_n        (srst_n),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_port     (beat_port),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_sof_code (beat_sof_code),
    .beat_eof_code (beat_eof_code),
    .beat_words    (beat_words),
    .book_valid    (book_valid),
    .book_port     (book_port),
    .book_first    (book_first),
    .room          (room),
    .txq_valid     (txq_valid),
    .txq_ready     (txq_ready),
    .txq_data      (txq_data),
    .txq_sof       (txq_sof),
    .txq_eof       (txq_eof),
    .txq_half      (txq_half),
    .txq_code      (txq_code),
    .flush_req     (flush_req),
    .flush_done    (flush_done)
  );

  // SETTINGS AND TOTALS
  int     cycles;
  int     seed;
  int     lclk_ps [4];
  int     stall_port;
  int     flush_interval;
  int     cdc_depth;
  int     errors;
  int     underruns;
  int     bubbles [4];
  int     dry_gaps [4];
  bit     together;
  int     together_min;
  int     together_max;
  int     bursts;
  longint cycle;
  bit     running;

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PS / 2) clk = 1'b1;
      #(CORE_PS - CORE_PS / 2) clk = 1'b0;
    end
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int region_words(int words);
    return 2 * ((words + 7) / 8);
  endfunction

  // FRAMES, one list for each port in the order the host sent them
  typedef struct {
    int          words;
    logic [1:0]  sof_code;
    logic [1:0]  eof_code;
    logic [31:0] data [];
  } frame_t;

  frame_t expected [4][$];
  int     frames_sent [4];
  int     frames_done [4];

  function automatic frame_t new_frame();
    frame_t frame;
    int pick;
    pick = $urandom_range(0, 9);
    if (together) begin
      frame.words = $urandom_range(together_min, together_max);
    end else if (pick < 3) begin
      frame.words = $urandom_range(6, 24);
    end else if (pick < 5) begin
      frame.words = $urandom_range(525, 534);
    end else begin
      frame.words = $urandom_range(6, 534);
    end
    frame.sof_code = 2'($urandom_range(0, 3));
    frame.eof_code = 2'($urandom_range(0, 3));
    frame.data = new[frame.words];
    foreach (frame.data[i]) begin
      frame.data[i] = $urandom();
    end
    return frame;
  endfunction

  // ROOM REFERENCE
  // Room in cycle c counts the beats taken at the pins up to cycle c - 3 and the words freed up to c - 2.
  int booked_words [4][HISTORY];
  int booked_frames [4][HISTORY];
  int freed_words [4][HISTORY];
  int freed_frames [4][HISTORY];
  int head_freed [4];

  // PORT MODELS
  // A FIFO of cdc_depth beats read at the link rate. A write is visible to the framer two lclk
  // edges after the core edge, and a read reaches the core side three core cycles after it.
  typedef struct {
    longint visible_ps;
    logic   sof;
    logic   eof;
  } port_beat_t;

  port_beat_t port_fifo [4][$];
  longint     port_reads [4][$];
  int         port_written [4];
  int         port_reads_seen [4];
  bit         port_flushing [4];
  bit         port_stalled [4];
  int         port_beats_read [4];
  int         port_frames_read [4];
  longint     port_edges [4];

  // TXQ SCOREBOARD
  int check_beat [4];
  bit started [4];

  task automatic check_take(int port);
    frame_t frame;
    int total;
    int word;
    if (expected[port].size() == 0) begin
      report($sformatf("port %0d took a beat with no frame waiting", port));
      return;
    end
    frame = expected[port][0];
    total = (frame.words + 1) / 2;
    word = 2 * check_beat[port];
    if (txq_sof[port] != (check_beat[port] == 0)) begin
      report($sformatf("port %0d beat %0d has sof %0b", port, check_beat[port], txq_sof[port]));
    end
    if (txq_eof[port] != (check_beat[port] == total - 1)) begin
      report($sformatf("port %0d beat %0d of %0d has eof %0b", port, check_beat[port], total, txq_eof[port]));
    end
    if (txq_half[port] != (txq_eof[port] && frame.words % 2 == 1)) begin
      report($sformatf("port %0d half %0b on beat %0d of a %0d-word frame", port, txq_half[port], check_beat[port], frame.words));
    end
    if (txq_sof[port] && txq_code[port] != frame.sof_code) begin
      report($sformatf("port %0d sof code %0d, sent %0d", port, txq_code[port], frame.sof_code));
    end
    if (txq_eof[port] && txq_code[port] != frame.eof_code) begin
      report($sformatf("port %0d eof code %0d, sent %0d", port, txq_code[port], frame.eof_code));
    end
    if (!txq_sof[port] && !txq_eof[port] && txq_code[port] != 2'd0) begin
      report($sformatf("port %0d code %0d inside a frame", port, txq_code[port]));
    end
    if (txq_data[port][31:0] != frame.data[word]) begin
      report($sformatf("port %0d frame %0d word %0d is %h, sent %h", port, frames_done[port],
                       word, txq_data[port][31:0], frame.data[word]));
    end
    if (word + 1 < frame.words && txq_data[port][63:32] != frame.data[word + 1]) begin
      report($sformatf("port %0d frame %0d word %0d is %h, sent %h", port, frames_done[port],
                       word + 1, txq_data[port][63:32], frame.data[word + 1]));
    end

    // words the buffer frees with this beat
    if (check_beat[port] == total - 1) begin
      freed_words[port][0] += region_words(frame.words) - head_freed[port];
      freed_frames[port][0] += 1;
      head_freed[port] = 0;
      void'(expected[port].pop_front());
      frames_done[port]++;
      check_beat[port] = 0;
      started[port] = 1'b0;
    end else begin
      if (check_beat[port] % 2 == 1) begin
        freed_words[port][0] += 1;
        head_freed[port] += 1;
      end
      check_beat[port]++;
      started[port] = 1'b1;
    end
  endtask

  // HOST
  // A frame for a port starts only while its room bit is set, three cycles after its last tlast.
  longint last_tlast [4];
  int     host_port;
  int     host_beat;
  bit     host_busy;
  int     host_order;
  frame_t host_frame;

  // In a burst the host sends one frame to each port in a random order, back to back, once every
  // port has sent all it had and its FIFO is empty, so that the four readers start together.
  int     burst_order [4];
  int     burst_left;
  longint burst_wait;

  function automatic bit all_idle();
    for (int port = 0; port < 4; port++) begin
      if (expected[port].size() != 0 || port_fifo[port].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic next_burst();
    for (int i = 0; i < 4; i++) begin
      burst_order[i] = i;
    end
    for (int i = 3; i > 0; i--) begin
      logic [1:0] j;
      int swap;
      j = 2'($urandom_range(0, i));
      swap = burst_order[i];
      burst_order[i] = burst_order[j];
      burst_order[j] = swap;
    end
    burst_left = 4;
    bursts++;
  endtask

  task automatic drive_beat();
    int first_word;
    first_word = 8 * host_beat;
    next_s_axis_tvalid = 1'b1;
    next_s_axis_tdest = 2'(host_port);
    next_s_axis_tlast = host_beat == (host_frame.words + 7) / 8 - 1;
    next_s_axis_tuser = {host_frame.eof_code, host_frame.sof_code};
    for (int word = 0; word < 8; word++) begin
      if (first_word + word < host_frame.words) begin
        next_s_axis_tdata[32 * word +: 32] = host_frame.data[first_word + word];
        next_s_axis_tkeep[4 * word +: 4] = 4'hF;
      end else begin
        next_s_axis_tdata[32 * word +: 32] = $urandom();
        next_s_axis_tkeep[4 * word +: 4] = 4'h0;
      end
    end
  endtask

  task automatic host_cycle();
    if (s_axis_tvalid && s_axis_tready) begin
      booked_words[host_port][0] += 2;
      if (host_beat == 0) begin
        booked_frames[host_port][0] += 1;
      end
      host_beat++;
      if (host_beat == (host_frame.words + 7) / 8) begin
        last_tlast[host_port] = cycle;
        host_busy = 1'b0;
      end
    end
    if (!host_busy && running && together) begin
      if (burst_left == 0 && all_idle()) begin
        if (burst_wait < 0) begin
          burst_wait = cycle + longint'($urandom_range(0, 7));
        end else if (cycle >= burst_wait) begin
          next_burst();
          burst_wait = -1;
        end
      end
      if (burst_left != 0) begin
        int port;
        port = burst_order[4 - burst_left];
        if (room[port] && cycle >= last_tlast[port] + longint'(HOST_GAP)) begin
          host_busy = 1'b1;
          host_port = port;
          host_beat = 0;
          host_frame = new_frame();
          expected[port].push_back(host_frame);
          frames_sent[port]++;
          burst_left--;
        end
      end
    end else if (!host_busy && running) begin
      for (int offset = 0; offset < 4; offset++) begin
        int port;
        port = (host_order + offset) % 4;
        if (!host_busy && room[port] && cycle >= last_tlast[port] + HOST_GAP) begin
          host_busy = 1'b1;
          host_port = port;
          host_beat = 0;
          host_frame = new_frame();
          expected[port].push_back(host_frame);
          frames_sent[port]++;
          host_order = $urandom_range(0, 3);
        end
      end
    end
    if (host_busy) begin
      drive_beat();
    end else begin
      next_s_axis_tvalid = 1'b0;
    end
  endtask

  // FLUSH
  // A flush drops nothing: every frame reaches txq whole, and flush_done follows flush_req. The
  // port model takes its link down meanwhile, so its framer cuts the frame it is sending, drops
  // the tail of that frame and starts no frame until the link is back.
  int     flush_state [4];
  longint flush_time [4];
  int     flushes [4];
  bit     tail_expected [4];

  task automatic flush_cycle(int port);
    case (flush_state[port])
      0: begin
        if (running && flush_interval > 0 && $urandom_range(1, flush_interval) == 1) begin
          next_flush_req[port] = 1'b1;
          flush_state[port] = 1;
          flush_time[port] = cycle;
        end
      end
      1: begin
        port_flushing[port] = 1'b1;
        if (flush_done[port]) begin
          flush_state[port] = 2;
          flush_time[port] = cycle + $urandom_range(20, 600);
        end else if (cycle > flush_time[port] + 3) begin
          report($sformatf("port %0d flush not done three cycles after flush_req", port));
          flush_state[port] = 2;
        end
      end
      2: begin
        if (cycle >= flush_time[port]) begin
          next_flush_req[port] = 1'b0;
          flush_state[port] = 3;
          flush_time[port] = cycle;
        end
      end
      default: begin
        if (!flush_done[port]) begin
          flush_state[port] = 0;
          port_flushing[port] = 1'b0;
          flushes[port]++;
        end else if (cycle > flush_time[port] + 3) begin
          report($sformatf("port %0d flush_done held after flush_req fell", port));
          flush_state[port] = 0;
          port_flushing[port] = 1'b0;
        end
      end
    endcase
  endtask

  // FRAMERS, one lclk each
  for (genvar port = 0; port < 4; port++) begin : gen_framer
    initial begin
      int state;
      int gap;
      state = 0;
      gap = 0;
      port_edges[port] = 0;
      #(100 + 37 * port);
      forever begin
        #(lclk_ps[port]);
        if (running) begin
          port_edges[port]++;
        end
        if (port_flushing[port] && state == 1) begin
          // link down: the frame is cut and the rest of it is dropped when it arrives
          state = 0;
          tail_expected[port] = 1'b1;
        end
        if (state == 2) begin
          gap--;
          if (gap == 0) begin
            state = 0;
          end
        end else begin
          bit visible;
          visible = port_fifo[port].size() != 0 && port_fifo[port][0].visible_ps <= $time;
          if (state == 0 && visible && !port_fifo[port][0].sof) begin
            if (!tail_expected[port]) begin
              report($sformatf("port %0d framer found a beat without sof at the start of a frame", port));
            end
            void'(port_fifo[port].pop_front());
            port_reads[port].push_back($time);
            visible = 1'b0;
          end else if (state == 0 && visible) begin
            tail_expected[port] = 1'b0;
            if (!port_stalled[port] && !port_flushing[port]) begin
              state = 1;
            end
          end
          if (state == 1) begin
            if (!visible) begin
              underruns++;
              report($sformatf("port %0d framer ran dry inside a frame", port));
            end else begin
              port_beat_t beat;
              beat = port_fifo[port].pop_front();
              port_reads[port].push_back($time);
              if (running) begin
                port_beats_read[port]++;
              end
              if (beat.eof) begin
                state = 2;
                gap = FRAME_GAP;
                if (running) begin
                  port_frames_read[port]++;
                end
              end
            end
          end
        end
      end
    end
  end

  task automatic apply_inputs();
    s_axis_tvalid = next_s_axis_tvalid;
    s_axis_tdata = next_s_axis_tdata;
    s_axis_tkeep = next_s_axis_tkeep;
    s_axis_tlast = next_s_axis_tlast;
    s_axis_tdest = next_s_axis_tdest;
    s_axis_tuser = next_s_axis_tuser;
    txq_ready = next_txq_ready;
    flush_req = next_flush_req;
  endtask

  // CORE CYCLE
  // Called at each falling edge: it reads the values of the cycle and prepares the inputs of the next,
  // which are applied just after the rising edge so that the edge still sees the old ones.
  task automatic core_cycle();
    // room against the reference
    for (int port = 0; port < 4; port++) begin
      bit expected_room;
      expected_room = 256 - (booked_words[port][2] - freed_words[port][1]) >= ROOM_WORDS
                      && booked_frames[port][2] - freed_frames[port][1] < FRAMES;
      if (cycle > 12 && room[port] != expected_room) begin
        report($sformatf("port %0d room %0b, reference %0b (booked %0d freed %0d)", port, room[port], expected_room,
                         booked_words[port][2], freed_words[port][1]));
      end
    end

    if (cycle > 10 && !s_axis_tready) begin
      report("s_axis_tready low with the host keeping to its rules");
    end

    // history moves on one cycle
    for (int port = 0; port < 4; port++) begin
      for (int i = HISTORY - 1; i > 0; i--) begin
        booked_words[port][i] = booked_words[port][i - 1];
        booked_frames[port][i] = booked_frames[port][i - 1];
        freed_words[port][i] = freed_words[port][i - 1];
        freed_frames[port][i] = freed_frames[port][i - 1];
      end
    end

    // txq takes into the port FIFOs
    for (int port = 0; port < 4; port++) begin
      // Beats of a frame need not be back to back, so a gap is counted. A gap while the port's
      // FIFO has room is a failure, because it is what lets the framer run dry.
      if (started[port] && !txq_valid[port] && !port_flushing[port]) begin
        bubbles[port]++;
        if (txq_ready[port]) begin
          dry_gaps[port]++;
          if (dry_gaps[port] == 1) begin
            report($sformatf("port %0d txq_valid low inside a frame while txq_ready is high", port));
          end
        end
      end
      if (txq_valid[port] && txq_ready[port]) begin
        port_beat_t beat;
        check_take(port);
        beat.visible_ps = $time + CORE_PS / 2 + 2 * lclk_ps[port];
        beat.sof = txq_sof[port];
        beat.eof = txq_eof[port];
        port_fifo[port].push_back(beat);
        port_written[port]++;
      end
      while (port_reads[port].size() != 0 && port_reads[port][0] <= $time - 3 * CORE_PS) begin
        void'(port_reads[port].pop_front());
        port_reads_seen[port]++;
      end
      next_txq_ready[port] = port_written[port] - port_reads_seen[port] < cdc_depth;
    end

    host_cycle();
    for (int port = 0; port < 4; port++) begin
      flush_cycle(port);
    end

    // a port without credit for a while
    if (stall_port >= 0) begin
      port_stalled[stall_port] = cycle >= 20000 && cycle < 60000;
    end
  endtask

  // RUN
  initial begin
    int drain;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 100000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall_port=%d", stall_port)) begin
      stall_port = -1;
    end
    if (!$value$plusargs("flush_interval=%d", flush_interval)) begin
      flush_interval = 0;
    end
    if (!$value$plusargs("cdc_depth=%d", cdc_depth)) begin
      cdc_depth = 8;
    end
    together = $test$plusargs("together");
    if (!$value$plusargs("together_min=%d", together_min)) begin
      together_min = 6;
    end
    if (!$value$plusargs("together_max=%d", together_max)) begin
      together_max = 64;
    end
    for (int port = 0; port < 4; port++) begin
      lclk_ps[port] = 1176;
    end
    if ($test$plusargs("mixed")) begin
      lclk_ps[1] = 2352;
      lclk_ps[3] = 2352;
    end
    void'($urandom(seed));

    errors = 0;
    underruns = 0;
    running = 1'b0;
    host_busy = 1'b0;
    host_order = 0;
    burst_left = 0;
    burst_wait = -1;
    bursts = 0;
    for (int port = 0; port < 4; port++) begin
      last_tlast[port] = -100;
      frames_sent[port] = 0;
      frames_done[port] = 0;
      head_freed[port] = 0;
      port_written[port] = 0;
      port_reads_seen[port] = 0;
      port_flushing[port] = 1'b0;
      port_stalled[port] = 1'b0;
      port_beats_read[port] = 0;
      port_frames_read[port] = 0;
      check_beat[port] = 0;
      started[port] = 1'b0;
      flush_state[port] = 0;
      flushes[port] = 0;
      tail_expected[port] = 1'b0;
      bubbles[port] = 0;
      dry_gaps[port] = 0;
      for (int i = 0; i < HISTORY; i++) begin
        booked_words[port][i] = 0;
        booked_frames[port][i] = 0;
        freed_words[port][i] = 0;
        freed_frames[port][i] = 0;
      end
    end

    srst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = '0;
    s_axis_tuser = '0;
    flush_req = '0;
    txq_ready = '0;
    next_s_axis_tvalid = 1'b0;
    next_s_axis_tdata = '0;
    next_s_axis_tkeep = '0;
    next_s_axis_tlast = 1'b0;
    next_s_axis_tdest = '0;
    next_s_axis_tuser = '0;
    next_txq_ready = '0;
    next_flush_req = '0;

    repeat (4) @(posedge clk);
    srst_n <= 1'b1;
    cycle = 0;
    running = 1'b1;
    while (cycle < cycles) begin
      @(negedge clk);
      cycle++;
      core_cycle();
      @(posedge clk);
      #1;
      apply_inputs();
    end

    // drain whatever the host has sent
    running = 1'b0;
    drain = 0;
    while (drain < 50000 && (host_busy || expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() != 0)) begin
      @(negedge clk);
      cycle++;
      drain++;
      core_cycle();
      @(posedge clk);
      #1;
      apply_inputs();
    end

    for (int port = 0; port < 4; port++) begin
      real line;
      real ideal;
      line = 100.0 * port_beats_read[port] / port_edges[port];
      ideal = 100.0 * port_beats_read[port] / (port_beats_read[port] + FRAME_GAP * port_frames_read[port]);
      $display("port %0d: frames sent %0d, delivered %0d, flushes %0d, txq gaps in frames %0d (%0d with ready), line use %0.1f%% of %0.1f%%",
               port, frames_sent[port], frames_done[port], flushes[port], bubbles[port], dry_gaps[port], line, ideal);
      if (expected[port].size() != 0) begin
        report($sformatf("port %0d has %0d frames never delivered", port, expected[port].size()));
      end
    end
    if (together) begin
      $display("bursts %0d", bursts);
    end
    $display("underruns %0d, errors %0d", underruns, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
