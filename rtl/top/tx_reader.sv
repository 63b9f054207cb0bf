// Reader of one port's transmit region: frame list, read-ahead slots and the txq stream.
module tx_reader (
  input  logic                clk,
  input  logic                srst_n,

  // FRAME LIST
  input  logic                desc_write,
  input  logic [9:0]          desc_words,       // 32-bit words of the frame
  input  logic [1:0]          desc_sof_code,
  input  logic [1:0]          desc_eof_code,
  output logic                desc_full,
  input  logic                frame_complete,   // the oldest incomplete frame is now in the region

  // READ REQUESTS
  output logic                req_valid,
  output logic [1:0]          req_bank,
  output logic [5:0]          req_row,
  output logic                req_second,       // the next word may be read in the same cycle
  output logic                feeding,          // a frame released or beats on their way to txq
  output logic [3:0]          hand,             // beats held or on their way
  input  logic                grant_first,
  input  logic                grant_second,

  // READ DATA, one slot for each bank
  input  logic [3:0]          land_valid,
  input  logic [3:0][127:0]   land_data,

  // REGION SPACE
  output logic [8:0]          free_word,        // oldest word not yet taken, with a wrap bit
  output logic [3:0]          taken_frames,     // frames taken or dropped, with a wrap bit

  // PORT STREAM
  output logic                txq_valid,
  input  logic                txq_ready,
  output logic [63:0]         txq_data,
  output logic                txq_sof,
  output logic                txq_eof,
  output logic                txq_half,
  output logic [1:0]          txq_code
);

  localparam int FRAMES = 8;

  // FRAME LIST
  logic [9:0] list_words [FRAMES];
  logic [1:0] list_sof [FRAMES];
  logic [1:0] list_eof [FRAMES];
  logic [3:0] write_frame;
  logic [3:0] complete_frame;
  logic [3:0] request_frame;
  logic [3:0] move_frame;
  logic [3:0] take_frame;

  // REQUEST SIDE
  logic       request_running;
  logic [7:0] request_word;
  logic [7:0] request_left;
  logic       request_pad;
  logic [9:0] request_desc_words;
  logic [7:0] request_used;
  logic [1:0] request_count;
  logic       request_end;

  // SLOTS
  logic [127:0] slot_data [4];
  logic [3:0]   slot_busy;
  logic [3:0]   slot_full;
  logic [3:0]   slot_grant;
  logic [3:0]   slot_leave;
  logic [2:0]   busy_count;

  // MOVE SIDE
  logic       move_running;
  logic [1:0] move_slot;
  logic [7:0] move_left;
  logic       move_pad;
  logic       move_first;
  logic       move_short;                      // the last word holds one beat
  logic [3:0] move_need;                       // slots of the read-ahead of the first word
  logic [3:0] need_next;
  logic [1:0] need_offset;
  logic       ahead_landed;
  logic       move_half;
  logic [1:0] move_sof;
  logic [1:0] move_eof;
  logic [9:0] move_desc_words;
  logic [7:0] move_used;
  logic       move;
  logic       move_last;

  // WORD QUEUE
  logic [127:0] queue_data [2];
  logic [1:0]   queue_first;
  logic [1:0]   queue_last;
  logic [1:0]   queue_two;
  logic [1:0]   queue_half;
  logic [1:0]   queue_pad;
  logic [1:0]   queue_sof [2];
  logic [1:0]   queue_eof [2];
  logic         queue_head;
  logic [1:0]   queue_count;
  logic         queue_beat;
  logic         queue_pop;
  logic         queue_tail;
  logic [2:0]   queue_beats;

  // OUTPUT REGISTER AND TAKE SIDE
  logic       load;
  logic       take;
  logic       beat_sof;
  logic       beat_eof;
  logic       beat_word_end;
  logic [1:0] beat_free;
  logic [1:0] txq_free;

  // FRAME LIST
  assign desc_full = (write_frame - take_frame) == 4'(FRAMES);
  assign taken_frames = take_frame;

  always_ff @(posedge clk) begin
    if (desc_write) begin
      list_words[write_frame[2:0]] <= desc_words;
      list_sof[write_frame[2:0]] <= desc_sof_code;
      list_eof[write_frame[2:0]] <= desc_eof_code;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_frame <= '0;
      complete_frame <= '0;
    end else begin
      if (desc_write) begin
        write_frame <= write_frame + 1'b1;
      end
      if (frame_complete) begin
        complete_frame <= complete_frame + 1'b1;
      end
    end
  end

  // REQUEST SIDE
  // A frame reads ceil(W / 4) region words and takes the next even number of them, so the next
  // frame starts on an even word.
  assign request_desc_words = list_words[request_frame[2:0]];
  assign request_used = request_desc_words[9:2] + 8'(request_desc_words[1:0] != 2'd0);
  assign request_count = grant_second ? 2'd2 : 2'd1;
  assign request_end = request_left == 8'(request_count);

  assign req_valid = request_running && !slot_busy[request_word[1:0]];
  assign req_bank = request_word[1:0];
  assign req_row = request_word[7:2];
  assign req_second = request_left >= 8'd2 && !request_word[0] && !slot_busy[{request_word[1], 1'b1}];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      request_running <= 1'b0;
      request_word <= '0;
      request_left <= '0;
      request_pad <= 1'b0;
      request_frame <= '0;
    end else if (grant_first) begin
      request_left <= request_left - 8'(request_count);
      if (request_end) begin
        request_word <= request_word + 8'(request_count) + 8'(request_pad);
        request_running <= 1'b0;
        request_frame <= request_frame + 1'b1;
      end else begin
        request_word <= request_word + 8'(request_count);
      end
    end else if (!request_running && request_frame != complete_frame) begin
      request_running <= 1'b1;
      request_left <= request_used;
      request_pad <= request_used[0];
    end
  end

  // SLOTS
  always_comb begin
    slot_grant = '0;
    if (grant_first) begin
      slot_grant[request_word[1:0]] = 1'b1;
    end
    if (grant_second) begin
      slot_grant[{request_word[1], 1'b1}] = 1'b1;
    end
    slot_leave = '0;
    if (move) begin
      slot_leave[move_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot_busy <= '0;
      slot_full <= '0;
    end else begin
      slot_busy <= (slot_busy | slot_grant) & ~slot_leave;
      slot_full <= (slot_full | land_valid) & ~slot_leave;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (land_valid[slot]) begin
        slot_data[slot] <= land_data[slot];
      end
    end
  end

  // MOVE SIDE
  // Words leave their slots in order for a queue of two words, which frees each slot
  // before its beats go out.
  assign move_desc_words = list_words[move_frame[2:0]];
  assign move_used = move_desc_words[9:2] + 8'(move_desc_words[1:0] != 2'd0);
  assign move_last = move_left == 8'd1;
  assign ahead_landed = (slot_full & move_need) == move_need;
  assign move = move_running && slot_full[move_slot] && (!move_first || ahead_landed)
                && (queue_count != 2'd2 || queue_pop);

  // The first word waits until the read-ahead (four words, or the whole frame if shorter) has
  // landed. Released earlier, the frame can run dry while its next words queue behind other readers.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      need_offset = 2'(slot) - move_slot;
      need_next[slot] = 8'(need_offset) < move_used;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      move_running <= 1'b0;
      move_slot <= '0;
      move_left <= '0;
      move_pad <= 1'b0;
      move_first <= 1'b0;
      move_short <= 1'b0;
      move_need <= '0;
      move_half <= 1'b0;
      move_sof <= '0;
      move_eof <= '0;
      move_frame <= '0;
    end else if (move) begin
      move_left <= move_left - 1'b1;
      move_first <= 1'b0;
      if (move_last) begin
        move_slot <= move_slot + 2'd1 + 2'(move_pad);
        move_running <= 1'b0;
        move_frame <= move_frame + 1'b1;
      end else begin
        move_slot <= move_slot + 2'd1;
      end
    end else if (!move_running && move_frame != complete_frame) begin
      move_running <= 1'b1;
      move_left <= move_used;
      move_pad <= move_used[0];
      move_first <= 1'b1;
      move_short <= move_desc_words[1:0] == 2'd1 || move_desc_words[1:0] == 2'd2;
      move_need <= need_next;
      move_half <= move_desc_words[0];
      move_sof <= list_sof[move_frame[2:0]];
      move_eof <= list_eof[move_frame[2:0]];
    end
  end

  // WORD QUEUE
  // The tail is the head plus the count, modulo 2, which is also right when the head leaves.
  assign queue_tail = queue_head ^ (queue_count == 2'd1);
  assign queue_pop = load && beat_word_end;

  always_ff @(posedge clk) begin
    if (move) begin
      queue_data[queue_tail] <= slot_data[move_slot];
      queue_sof[queue_tail] <= move_sof;
      queue_eof[queue_tail] <= move_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      queue_head <= 1'b0;
      queue_count <= '0;
      queue_beat <= 1'b0;
      queue_first <= '0;
      queue_last <= '0;
      queue_two <= '0;
      queue_half <= '0;
      queue_pad <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= !queue_head;
        queue_beat <= 1'b0;
      end else if (load) begin
        queue_beat <= 1'b1;
      end
      if (move && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !move) begin
        queue_count <= queue_count - 1'b1;
      end
      if (move) begin
        queue_first[queue_tail] <= move_first;
        queue_last[queue_tail] <= move_last;
        queue_two[queue_tail] <= !(move_last && move_short);
        queue_half[queue_tail] <= move_half;
        queue_pad[queue_tail] <= move_pad;
      end
    end
  end

  // OUTPUT REGISTER
  assign load = (!txq_valid || txq_ready) && queue_count != 2'd0;
  assign take = txq_valid && txq_ready;
  assign beat_word_end = queue_beat || !queue_two[queue_head];
  assign beat_sof = queue_first[queue_head] && !queue_beat;
  assign beat_eof = queue_last[queue_head] && beat_word_end;
  assign beat_free = beat_word_end ? 2'd1 + 2'(queue_last[queue_head] && queue_pad[queue_head]) : 2'd0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      txq_valid <= 1'b0;
      txq_sof <= 1'b0;
      txq_eof <= 1'b0;
      txq_half <= 1'b0;
      txq_code <= '0;
      txq_free <= '0;
    end else if (load) begin
      txq_valid <= 1'b1;
      txq_sof <= beat_sof;
      txq_eof <= beat_eof;
      txq_half <= beat_eof && queue_half[queue_head];
      if (beat_sof) begin
        txq_code <= queue_sof[queue_head];
      end else if (beat_eof) begin
        txq_code <= queue_eof[queue_head];
      end else begin
        txq_code <= '0;
      end
      txq_free <= beat_free;
    end else if (take) begin
      txq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      txq_data <= queue_beat ? queue_data[queue_head][127:64] : queue_data[queue_head][63:0];
    end
  end

  // TAKE SIDE
  // Words are freed as their last beat is taken, and a frame's pad word with its last beat.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      free_word <= '0;
      take_frame <= '0;
    end else if (take) begin
      free_word <= free_word + 9'(txq_free);
      if (txq_eof) begin
        take_frame <= take_frame + 1'b1;
      end
    end
  end

  // URGENCY
  // A frame counts as released from the cycle its read-ahead has landed, so that the arbiter's
  // registered order already ranks the reader as feeding when its first slot frees.
  assign feeding = (move_running && (!move_first || ahead_landed))
                   || queue_count != 2'd0 || txq_valid;

  // Beats held or on their way: two for each busy slot and whatever the queue still holds.
  always_comb begin
    busy_count = '0;
    for (int slot = 0; slot < 4; slot++) begin
      busy_count = busy_count + 3'(slot_busy[slot]);
    end
    queue_beats = '0;
    if (queue_count != 2'd0) begin
      queue_beats = queue_two[queue_head] ? 3'd2 : 3'd1;
    end
    if (queue_count == 2'd2) begin
      queue_beats = queue_beats + (queue_two[!queue_head] ? 3'd2 : 3'd1);
    end
  end

  assign hand = {busy_count, 1'b0} + 4'(queue_beats) - 4'(queue_beat);

endmodule
