// Transmit buffer: four SRAM banks that the host writer and the four port readers take in turn.
module tx_buffer (
  input  logic                clk,
  input  logic                srst_n,

  // HOST BEATS
  input  logic                beat_valid,
  output logic                beat_ready,
  input  logic [255:0]        beat_data,
  input  logic [1:0]          beat_port,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic [1:0]          beat_sof_code,
  input  logic [1:0]          beat_eof_code,
  input  logic [3:0]          beat_words,       // 1 to 8, used on the last beat

  // BEATS TAKEN AT THE PINS
  input  logic                book_valid,
  input  logic [1:0]          book_port,
  input  logic                book_first,
  output logic [3:0]          room,

  // PORT STREAMS
  output logic [3:0]          txq_valid,
  input  logic [3:0]          txq_ready,
  output logic [3:0][63:0]    txq_data,
  output logic [3:0]          txq_sof,
  output logic [3:0]          txq_eof,
  output logic [3:0]          txq_half,
  output logic [3:0][1:0]     txq_code,

  // FLUSH, already in core_clk
  input  logic [3:0]          flush_req,
  output logic [3:0]          flush_done
);

  localparam int REGION_WORDS = 256;
  localparam int ROOM_WORDS = 134;              // a 534-word frame in 128-bit words
  localparam int FRAMES = 8;                    // frames listed in each region

  // The writer owns banks 0 and 1 when phase is 1 (even access cycles) and banks 2 and 3 when it is 0,
  // so it takes pair !phase for the access of the next cycle.
  logic phase;

  // WRITER INPUT
  logic [8:0]       alloc_word [4];
  logic [3:0]       space_ok;
  logic             beat_pair;
  logic [4:0]       seq_next;
  logic [6:0]       frame_beats;
  logic [1:0]       frame_sof;
  logic [6:0]       beats_before;
  logic [9:0]       frame_words;
  logic             accept;
  logic             buffer_full;
  logic             write_valid;
  logic [255:0]     write_data;
  logic [1:0]       write_port;
  logic [5:0]       write_row;

  // COMPLETION
  logic [1:0]       done_port [8];
  logic [4:0]       done_seq [8];
  logic [2:0]       done_head;
  logic [2:0]       done_tail;
  logic [3:0]       done_count;
  logic             done_full;
  logic             done_clear;
  logic             done_pop;
  logic [3:0]       frame_complete;

  // READERS
  logic [3:0]       desc_write;
  logic [3:0]       desc_full;
  logic [3:0]       req_valid;
  logic [3:0][1:0]  req_bank;
  logic [3:0][5:0]  req_row;
  logic [3:0]       req_second;
  logic [3:0]       feeding;
  logic [3:0][3:0]  hand;
  logic [3:0]       grant_first;
  logic [3:0]       grant_second;
  logic [3:0][3:0]  land_valid;
  logic [3:0][8:0]  free_word;
  logic [3:0][3:0]  taken_frames;

  // READ ARBITRATION
  logic [1:0]       rotate;
  logic [1:0]       rotate_next;
  logic [3:0][3:0]  ahead_of;                  // bit q of entry p: reader q goes before reader p
  logic [1:0]       low_bank;
  logic [1:0]       high_bank;
  logic [3:0]       low_candidate;
  logic [3:0]       high_candidate;
  logic [3:0]       low_winner;
  logic [3:0]       high_winner;
  logic             low_any;
  logic             high_any;
  logic             high_second;
  logic [7:0]       low_address;
  logic [7:0]       high_address;

  // BANKS
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [7:0]       bank_addr [4];
  logic [127:0]     bank_wdata [4];
  logic [127:0]     bank_rdata [4];
  logic [127:0]     bank_out [4];
  logic [3:0]       read_request;
  logic [1:0]       read_request_port [4];
  logic [3:0]       read_sram;
  logic [1:0]       read_sram_port [4];
  logic [3:0]       read_out;
  logic [1:0]       read_out_port [4];

  // ROOM
  logic [8:0]       booked_words [4];
  logic [3:0]       booked_frames [4];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // WRITER INPUT
  // Space is judged on last cycle's pointers with two words to spare, so it never sees a stale full region as free.
  assign beat_pair = alloc_word[beat_port][1];
  assign accept = beat_valid && beat_ready;
  assign beat_ready = space_ok[beat_port] && !buffer_full && !done_full && !(beat_last && desc_full[beat_port]);
  assign beats_before = beat_first ? 7'd0 : frame_beats;
  assign frame_words = {beats_before, 3'b000} + 10'(beat_words);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      for (int port = 0; port < 4; port++) begin
        alloc_word[port] <= '0;
      end
      space_ok <= '0;
      seq_next <= '0;
      frame_beats <= '0;
      frame_sof <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        space_ok[port] <= (alloc_word[port] - free_word[port]) <= 9'(REGION_WORDS - 4);
      end
      if (accept) begin
        alloc_word[beat_port] <= alloc_word[beat_port] + 9'd2;
        seq_next <= seq_next + 1'b1;
        frame_beats <= beats_before + 1'b1;
        if (beat_first) begin
          frame_sof <= beat_sof_code;
        end
      end
    end
  end

  always_comb begin
    desc_write = '0;
    desc_write[beat_port] = accept && beat_last;
  end

  tx_write_buffer u_write_buffer (
    .clk         (clk),
    .srst_n      (srst_n),
    .push        (accept),
    .push_data   (beat_data),
    .push_port   (beat_port),
    .push_row    (alloc_word[beat_port][7:2]),
    .push_pair   (beat_pair),
    .push_seq    (seq_next),
    .full        (buffer_full),
    .pop_pair    (!phase),
    .pop_valid   (write_valid),
    .pop_data    (write_data),
    .pop_port    (write_port),
    .pop_row     (write_row),
    .check_seq   (done_seq[done_head]),
    .check_clear (done_clear)
  );

  // COMPLETION
  // A frame is complete once no beat up to its last one waits in the write buffer.
  assign done_pop = done_count != 4'd0 && done_clear;

  always_comb begin
    frame_complete = '0;
    frame_complete[done_port[done_head]] = done_pop;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      done_head <= '0;
      done_tail <= '0;
      done_count <= '0;
      done_full <= 1'b0;
    end else begin
      if (accept && beat_last) begin
        done_tail <= done_tail + 1'b1;
      end
      if (done_pop) begin
        done_head <= done_head + 1'b1;
      end
      if (accept && beat_last && !done_pop) begin
        done_count <= done_count + 1'b1;
        done_full <= done_count == 4'd7;
      end else if (done_pop && !(accept && beat_last)) begin
        done_count <= done_count - 1'b1;
        done_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && beat_last) begin
      done_port[done_tail] <= beat_port;
      done_seq[done_tail] <= seq_next;
    end
  end

  // READERS
  for (genvar port = 0; port < 4; port++) begin : gen_reader
    for (genvar bank = 0; bank < 4; bank++) begin : gen_land
      assign land_valid[port][bank] = read_out[bank] && read_out_port[bank] == 2'(port);
    end

    tx_reader u_reader (
      .clk            (clk),
      .srst_n         (srst_n),
      .desc_write     (desc_write[port]),
      .desc_words     (frame_words),
      .desc_sof_code  (beat_first ? beat_sof_code : frame_sof),
      .desc_eof_code  (beat_eof_code),
      .desc_full      (desc_full[port]),
      .frame_complete (frame_complete[port]),
      .req_valid      (req_valid[port]),
      .req_bank       (req_bank[port]),
      .req_row        (req_row[port]),
      .req_second     (req_second[port]),
      .feeding        (feeding[port]),
      .hand           (hand[port]),
      .grant_first    (grant_first[port]),
      .grant_second   (grant_second[port]),
      .land_valid     (land_valid[port]),
      .land_data      ({bank_out[3], bank_out[2], bank_out[1], bank_out[0]}),
      .free_word      (free_word[port]),
      .taken_frames   (taken_frames[port]),
      .txq_valid      (txq_valid[port]),
      .txq_ready      (txq_ready[port]),
      .txq_data       (txq_data[port]),
      .txq_sof        (txq_sof[port]),
      .txq_eof        (txq_eof[port]),
      .txq_half       (txq_half[port]),
      .txq_code       (txq_code[port])
    );
  end

  // READ ARBITRATION
  // Readers that are feeding their port go ahead of readers that have nothing on its way to txq.
  // A reader that only fills the read-ahead of a new frame can wait, while one whose frame is on
  // the line runs dry if it loses a few turns in a row. Within each group the reader with the
  // fewest beats in hand last cycle goes first, ties in a rotating order. The order is registered
  // so that a grant takes only the candidate check and a one-hot pick.
  assign rotate_next = rotate + 1'b1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rotate <= '0;
      ahead_of <= '0;
    end else begin
      rotate <= rotate_next;
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          if (q == p) begin
            ahead_of[p][q] <= 1'b0;
          end else if (feeding[q] != feeding[p]) begin
            ahead_of[p][q] <= feeding[q];
          end else if (hand[q] != hand[p]) begin
            ahead_of[p][q] <= hand[q] < hand[p];
          end else begin
            ahead_of[p][q] <= (2'(q) - rotate_next) < (2'(p) - rotate_next);
          end
        end
      end
    end
  end

  assign low_bank = {phase, 1'b0};
  assign high_bank = {phase, 1'b1};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      low_candidate[p] = req_valid[p] && req_bank[p] == low_bank;
      high_candidate[p] = req_valid[p] && req_bank[p] == high_bank;
    end
    for (int p = 0; p < 4; p++) begin
      low_winner[p] = low_candidate[p] && !(|(low_candidate & ahead_of[p]));
      high_winner[p] = high_candidate[p] && !(|(high_candidate & ahead_of[p]));
    end
  end

  // The high bank goes to a reader whose next word is there, else to the low winner's following word.
  assign low_any = |low_candidate;
  assign high_any = |high_candidate;
  assign high_second = !high_any && |(low_winner & req_second);

  assign grant_first = low_winner | high_winner;
  assign grant_second = high_second ? low_winner : 4'b0000;

  always_comb begin
    low_address = '0;
    high_address = '0;
    for (int p = 0; p < 4; p++) begin
      if (low_winner[p]) begin
        low_address = {2'(p), req_row[p]};
      end
      if (high_winner[p] || (high_second && low_winner[p])) begin
        high_address = {2'(p), req_row[p]};
      end
    end
  end

  // BANK INPUT REGISTERS
  // The writer's pair takes the beat from the write buffer, low word in the even bank.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      read_request <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank[1] != phase) begin
          bank_ce[bank] <= write_valid;
          bank_we[bank] <= 1'b1;
          read_request[bank] <= 1'b0;
        end else if (bank[0] == 1'b0) begin
          bank_ce[bank] <= low_any;
          bank_we[bank] <= 1'b0;
          read_request[bank] <= low_any;
        end else begin
          bank_ce[bank] <= high_any || high_second;
          bank_we[bank] <= 1'b0;
          read_request[bank] <= high_any || high_second;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank[1] != phase) begin
        bank_addr[bank] <= {write_port, write_row};
        if (write_valid) begin
          bank_wdata[bank] <= write_data[128 * (bank % 2) +: 128];
        end
      end else if (bank[0] == 1'b0) begin
        bank_addr[bank] <= low_address;
        read_request_port[bank] <= low_address[7:6];
      end else begin
        bank_addr[bank] <= high_address;
        read_request_port[bank] <= high_address[7:6];
      end
    end
  end

  // SRAMS
  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // BANK OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_sram <= '0;
      read_out <= '0;
    end else begin
      read_sram <= read_request;
      read_out <= read_sram;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_sram_port[bank] <= read_request_port[bank];
      read_out_port[bank] <= read_sram_port[bank];
      if (read_sram[bank]) begin
        bank_out[bank] <= bank_rdata[bank];
      end
    end
  end

  // FLUSH
  // The buffer drops nothing in a link reset: a frame started on txq is moved to its end, and the
  // port's framer drops the tail of a frame that it cut. The flush is done at once, because the
  // framer starts no frame before the link reset ends, so waiting for that frame to leave could
  // hold the link reset for good.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      flush_done <= '0;
    end else begin
      flush_done <= flush_req;
    end
  end

  // ROOM
  // Beats are counted from the pins, so room falls three cycles after the beat that uses it up.
  // Room also needs a free entry in the port's list of eight frames, which only binds when many
  // short frames wait behind a port without credit.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      for (int port = 0; port < 4; port++) begin
        booked_words[port] <= '0;
        booked_frames[port] <= '0;
      end
      room <= '0;
    end else begin
      if (book_valid) begin
        booked_words[book_port] <= booked_words[book_port] + 9'd2;
        if (book_first) begin
          booked_frames[book_port] <= booked_frames[book_port] + 1'b1;
        end
      end
      for (int port = 0; port < 4; port++) begin
        room[port] <= (booked_words[port] - free_word[port]) <= 9'(REGION_WORDS - ROOM_WORDS)
                      && (booked_frames[port] - taken_frames[port]) < 4'(FRAMES);
      end
    end
  end

endmodule
