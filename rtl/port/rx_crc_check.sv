// Receive frame assembly, CRC check and primitive events.
module rx_crc_check
  import fcle_pkg::*;
(
  input  logic        clk,                  // lclk
  input  logic        srst_n,

  // WORDS FROM THE ELASTIC STORE
  input  logic        ew_valid,
  input  logic [63:0] ew_data,
  input  logic [3:0]  ew_kind0,
  input  logic [3:0]  ew_kind1,
  input  logic [1:0]  ew_code0,
  input  logic [1:0]  ew_code1,

  // LINK STATE AND FIFO STATUS
  input  logic        link_active,
  input  logic        fifo_full,

  // FRAME BEATS TO THE RECEIVE FIFO
  output logic        fr_valid,
  output logic [63:0] fr_data,
  output logic        fr_sof,
  output logic        fr_eof,
  output logic        fr_half,
  output logic [1:0]  fr_code,
  output logic [1:0]  fr_status,
  output logic        fr_idle,              // no frame word in any stage

  // PRIMITIVE EVENTS
  output logic [1:0]  ev_rrdy,
  output logic        ev_bbscs,
  output logic        ev_bbscr,
  output logic        ev_sof,
  output logic        ev_rrdy_after,        // the R_RDY is in word 1, after a BB_SCr in word 0
  output logic        ev_sof_after,         // the SOF is in word 1, after a BB_SCs in word 0
  output logic        ev_lr,
  output logic        ev_lrr,
  output logic        ev_idle,
  output logic        ev_nos_ols
);

  localparam int COUNT_BITS = 10;
  localparam logic [COUNT_BITS-1:0] LONGEST = COUNT_BITS'(MAX_FRAME_WORDS + 1);   // with CRC
  localparam logic [COUNT_BITS-1:0] SHORTEST = COUNT_BITS'(MIN_FRAME_WORDS + 1);
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;   // register after a frame and its own CRC

  // WORD STAGE
  // Each word is taken in line order against the frame state. A frame closes on its
  // EOF, on any other word that is not data, on a data word past the longest frame,
  // and when the link leaves the active state. At most one frame closes and one
  // starts in a cycle, in either order.
  logic [3:0]            kind0;
  logic [3:0]            kind1;
  logic                  open_q;
  logic [COUNT_BITS-1:0] count_q;           // frame words so far, CRC included
  logic                  content0;
  logic                  content1;
  logic                  start0;
  logic                  start1;
  logic                  close0;
  logic                  close1;
  logic                  open_middle;
  logic [COUNT_BITS-1:0] count_middle;
  logic                  longest1;

  // A cycle without words (the elastic store held off) cuts an open frame.
  assign kind0 = ew_valid ? ew_kind0 : KIND_ERROR;
  assign kind1 = ew_valid ? ew_kind1 : KIND_ERROR;

  always_comb begin
    close0 = open_q & (!link_active | (kind0 != KIND_DATA) | (count_q == LONGEST));
    content0 = open_q & !close0;
    start0 = !open_q & link_active & (kind0 == KIND_SOF);
    open_middle = content0 | start0;

    if (start0) begin
      count_middle = '0;
    end else begin
      count_middle = count_q + COUNT_BITS'(content0);
    end
    longest1 = content0 & (count_q == LONGEST - 1'b1);

    close1 = open_middle & ((kind1 != KIND_DATA) | longest1);
    content1 = open_middle & !close1;
    start1 = !open_middle & link_active & (kind1 == KIND_SOF);
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      open_q <= 1'b0;
      count_q <= '0;
    end else begin
      open_q <= content1 | start1;
      if (start1) begin
        count_q <= '0;
      end else begin
        count_q <= count_middle + COUNT_BITS'(content1);
      end
    end
  end

  // Word stage registers
  logic [63:0] word_data;
  logic        word_content0;
  logic        word_content1;
  logic        word_start;
  logic [1:0]  word_sof_code;
  logic        word_close;
  logic        word_close_first;            // the close is on word 0, before any start
  logic        word_close_normal;           // closed by its EOF
  logic        word_close_short;
  logic [1:0]  word_eof_code;

  always_ff @(posedge clk) begin
    word_data <= ew_data;
    word_sof_code <= start0 ? ew_code0 : ew_code1;
    word_close_normal <= close0 ? (link_active & kind0 == KIND_EOF) : (kind1 == KIND_EOF);
    word_close_short <= close0 ? (count_q < SHORTEST) : (count_middle < SHORTEST);
    word_eof_code <= close0 ? ew_code0 : ew_code1;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      word_content0 <= 1'b0;
      word_content1 <= 1'b0;
      word_start <= 1'b0;
      word_close <= 1'b0;
      word_close_first <= 1'b0;
    end else begin
      word_content0 <= content0;
      word_content1 <= content1;
      word_start <= start0 | start1;
      word_close <= close0 | close1;
      word_close_first <= close0;
    end
  end

  // LINK RESET WORDS
  // LR and LRR count after three in a row and fill words after two, so that a
  // single word changed on the line never moves the link state.
  localparam logic [1:0] RUN_NONE = 2'd0;
  localparam logic [1:0] RUN_LR   = 2'd1;
  localparam logic [1:0] RUN_LRR  = 2'd2;
  localparam logic [1:0] RUN_FILL = 2'd3;

  logic [1:0] run_kind_q;
  logic [1:0] run_length_q;                 // 0 to 3, saturating
  logic [1:0] run_kind0;
  logic [1:0] run_kind1;
  logic [1:0] run_length0;
  logic [1:0] run_length1;

  function automatic logic [1:0] run_class(input logic [3:0] kind);
    case (kind)
      KIND_LR: return RUN_LR;
      KIND_LRR: return RUN_LRR;
      KIND_IDLE, KIND_ARB_FF: return RUN_FILL;
      default: return RUN_NONE;
    endcase
  endfunction

  function automatic logic [1:0] run_step(input logic [1:0] kind, input logic [1:0] last_kind, input logic [1:0] last_length);
    if (kind == RUN_NONE) begin
      return 2'd0;
    end else if (kind != last_kind) begin
      return 2'd1;
    end else begin
      return (last_length == 2'd3) ? 2'd3 : last_length + 2'd1;
    end
  endfunction

  function automatic logic run_seen(input logic [1:0] kind, input logic [1:0] length);
    return (kind == RUN_FILL) ? (length >= 2'd2) : (kind != RUN_NONE) & (length == 2'd3);
  endfunction

  always_comb begin
    run_kind0 = run_class(kind0);
    run_kind1 = run_class(kind1);
    run_length0 = run_step(run_kind0, run_kind_q, run_length_q);
    run_length1 = run_step(run_kind1, run_kind0, run_length0);
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      run_kind_q <= RUN_NONE;
      run_length_q <= 2'd0;
    end else begin
      run_kind_q <= run_kind1;
      run_length_q <= run_length1;
    end
  end

  // PRIMITIVE EVENTS
  // The credit engine counts the two words of a cycle in line order, so it is told
  // when the count word comes after the BB_SC that closes its interval.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      ev_rrdy <= '0;
      ev_bbscs <= 1'b0;
      ev_bbscr <= 1'b0;
      ev_sof <= 1'b0;
      ev_rrdy_after <= 1'b0;
      ev_sof_after <= 1'b0;
      ev_lr <= 1'b0;
      ev_lrr <= 1'b0;
      ev_idle <= 1'b0;
      ev_nos_ols <= 1'b0;
    end else begin
      ev_rrdy <= link_active ? {1'b0, kind0 == KIND_R_RDY} + {1'b0, kind1 == KIND_R_RDY} : 2'd0;
      ev_bbscs <= link_active & (kind0 == KIND_BB_SCS | kind1 == KIND_BB_SCS);
      ev_bbscr <= link_active & (kind0 == KIND_BB_SCR | kind1 == KIND_BB_SCR);
      ev_sof <= start0 | start1;
      ev_rrdy_after <= link_active & (kind0 == KIND_BB_SCR) & (kind1 == KIND_R_RDY);
      ev_sof_after <= (kind0 == KIND_BB_SCS) & start1;
      ev_lr <= (run_kind0 == RUN_LR & run_seen(run_kind0, run_length0)) | (run_kind1 == RUN_LR & run_seen(run_kind1, run_length1));
      ev_lrr <= (run_kind0 == RUN_LRR & run_seen(run_kind0, run_length0)) | (run_kind1 == RUN_LRR & run_seen(run_kind1, run_length1));
      ev_idle <= (run_kind0 == RUN_FILL & run_seen(run_kind0, run_length0)) | (run_kind1 == RUN_FILL & run_seen(run_kind1, run_length1));
      ev_nos_ols <= (kind0 == KIND_NOS) | (kind0 == KIND_OLS) | (kind1 == KIND_NOS) | (kind1 == KIND_OLS);
    end
  end

  // PAIRING STAGE
  // Frame words are paired from the frame's first word, whichever lane it came on.
  // An odd word waits for its partner. The odd word left at the close is the CRC
  // (or, in a cut frame, a word that is dropped) and only goes into the CRC.
  logic        odd_valid;
  logic [31:0] odd_word;
  logic        no_beat;                     // the open frame has no full beat yet
  logic [1:0]  sof_code_q;
  logic        close_early;                 // the open frame closes before this cycle's words
  logic        close_late;                  // the frame closes after this cycle's words
  logic        odd_in;                      // an odd word of this frame waits for a partner
  logic        frame_no_beat;
  logic        beat_now;
  logic [63:0] beat_data;
  logic        odd_next;
  logic [31:0] odd_word_next;
  logic        close_flush;                 // the odd word goes into the CRC at this close
  logic        start_first;                 // the cycle's start comes before any close

  always_comb begin
    close_early = word_close & word_close_first;
    close_late = word_close & !word_close_first;
    odd_in = odd_valid & !close_early;
    frame_no_beat = no_beat | word_start;
    start_first = word_start & !close_early;

    beat_now = 1'b0;
    beat_data = word_data;
    odd_next = odd_in;
    odd_word_next = odd_word;
    if (word_content0 && word_content1 && odd_in) begin
      beat_now = 1'b1;
      beat_data = {word_data[31:0], odd_word};
      odd_word_next = word_data[63:32];
    end else if (word_content0 && word_content1) begin
      beat_now = 1'b1;
    end else if ((word_content0 || word_content1) && odd_in) begin
      beat_now = 1'b1;
      beat_data = {word_content0 ? word_data[31:0] : word_data[63:32], odd_word};
      odd_next = 1'b0;
    end else if (word_content0 || word_content1) begin
      odd_next = 1'b1;
      odd_word_next = word_content0 ? word_data[31:0] : word_data[63:32];
    end

    close_flush = close_late & odd_next;
  end

  // Pairing stage registers: at most one CRC step a cycle, a full beat or an odd word.
  logic        step_valid;
  logic        step_one;
  logic        step_first;
  logic [63:0] step_data;
  logic        pair_close;
  logic        pair_close_normal;
  logic        pair_close_short;
  logic        pair_close_no_beat;
  logic [1:0]  pair_eof_code;
  logic [1:0]  pair_sof_code;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      odd_valid <= 1'b0;
      no_beat <= 1'b1;
      sof_code_q <= '0;
      step_valid <= 1'b0;
      step_one <= 1'b0;
      step_first <= 1'b0;
      pair_close <= 1'b0;
      pair_close_no_beat <= 1'b0;
    end else begin
      if (word_start) begin
        sof_code_q <= word_sof_code;
      end

      if (close_early) begin
        // The open frame ends before any word of the next one.
        step_valid <= odd_valid;
        step_one <= 1'b1;
        step_first <= no_beat;
        pair_close_no_beat <= no_beat;
        odd_valid <= 1'b0;
        no_beat <= 1'b1;
      end else begin
        step_valid <= beat_now | close_flush;
        step_one <= !beat_now;
        step_first <= frame_no_beat;
        pair_close_no_beat <= frame_no_beat & !beat_now;
        odd_valid <= odd_next & !close_late;
        no_beat <= close_late | (frame_no_beat & !beat_now);
      end
      pair_close <= word_close;
      pair_sof_code <= start_first ? word_sof_code : sof_code_q;
    end
  end

  always_ff @(posedge clk) begin
    odd_word <= odd_word_next;
    if (close_early) begin
      step_data <= {32'd0, odd_word};
    end else if (beat_now) begin
      step_data <= beat_data;
    end else begin
      step_data <= {32'd0, odd_word_next};
    end
    pair_close_normal <= word_close_normal;
    pair_close_short <= word_close_short;
    pair_eof_code <= word_eof_code;
  end

  // CRC AND HELD BEAT
  // The CRC runs over every frame word, its own included, and must then equal the
  // fixed residue. The newest beat is held back until the next one or the close
  // arrives, because only then is it known whether its second word is the CRC.
  logic [31:0] crc_q;
  logic [31:0] crc_seed;
  logic [31:0] crc_next;
  logic        full_beat;
  logic        held_valid;
  logic [63:0] held_data;
  logic        held_first;
  logic        held_last;
  logic        held_half;
  logic        held_error;
  logic        held_check;
  logic [1:0]  held_sof_code;
  logic [1:0]  held_eof_code;
  logic        emit;
  logic        close_error;

  assign crc_seed = step_first ? '1 : crc_q;

  crc32_d64 u_crc (
    .crc_in   (crc_seed),
    .data     (step_data),
    .one_word (step_one),
    .crc_out  (crc_next)
  );

  always_ff @(posedge clk) begin
    if (step_valid) begin
      crc_q <= crc_next;
    end
  end

  assign full_beat = step_valid & !step_one;
  assign emit = held_valid & (held_last | full_beat);
  assign close_error = !pair_close_normal | pair_close_short;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      held_valid <= 1'b0;
      held_first <= 1'b0;
      held_last <= 1'b0;
      held_half <= 1'b0;
      held_error <= 1'b0;
      held_check <= 1'b0;
    end else if (full_beat) begin
      held_valid <= 1'b1;
      held_first <= step_first;
      held_last <= pair_close;
      held_half <= pair_close & pair_close_normal;
      held_error <= pair_close & close_error;
      held_check <= pair_close & pair_close_normal;
    end else if (pair_close && pair_close_no_beat) begin
      // A frame too short for one beat still reaches the FIFO as one closing beat.
      held_valid <= 1'b1;
      held_first <= 1'b1;
      held_last <= 1'b1;
      held_half <= 1'b1;
      held_error <= 1'b1;
      held_check <= 1'b0;
    end else if (pair_close) begin
      // A normal close without an odd word leaves the CRC in the held beat.
      held_last <= 1'b1;
      held_half <= pair_close_normal & !step_valid;
      held_error <= close_error;
      held_check <= pair_close_normal;
    end else if (emit) begin
      held_valid <= 1'b0;
    end
  end

  // A closing beat without words keeps whatever data the held beat had.
  always_ff @(posedge clk) begin
    if (full_beat) begin
      held_data <= step_data;
    end
    if (full_beat || (pair_close && pair_close_no_beat)) begin
      held_sof_code <= pair_sof_code;
    end
    if (full_beat || pair_close) begin
      held_eof_code <= pair_eof_code;
    end
  end

  // OUTPUT BEAT
  // A beat is written when out_valid is high and the FIFO is not full. A beat that
  // meets a full FIFO is replaced in place by a closing beat (frame error, and EOFa
  // unless it is the frame's first beat, which keeps its SOF code), which waits for
  // room, and the rest of that frame is discarded. A frame whose first beat finds
  // the output register waiting, or other frames recorded ahead of it, is recorded
  // by its SOF code alone and later written as one closing beat.
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_sof;
  logic        out_eof;
  logic        out_half;
  logic [1:0]  out_code;
  logic [1:0]  out_status;
  logic        dropping;
  logic        dropped;
  logic        take;
  logic        record;
  logic        replay;
  logic [1:0]  emit_code;
  logic [1:0]  emit_status;

  // Recorded frames
  // Every recorded frame and the frame in the output register still owe their
  // R_RDYs, so four entries serve a peer with up to five credits. The port
  // grants three.
  localparam int RECORD_DEPTH = 4;

  logic [1:0]  record_code [RECORD_DEPTH];
  logic [2:0]  record_count;
  logic        recorded;                    // at least one frame recorded

  assign recorded = (record_count != '0);
  assign dropped = out_valid & fifo_full;
  assign take = emit & !dropping & !dropped & !(held_first & recorded);
  assign record = emit & held_first & !take;
  assign replay = recorded & !dropped;

  // A first beat carries the SOF code even when it also closes the frame. The
  // top takes EOFa for any last beat with the frame error bit.
  assign emit_code = (held_first | !held_last) ? held_sof_code : (held_error ? EOF_A : held_eof_code);
  assign emit_status = {held_last & held_error, held_last & held_check & (crc_q != RESIDUE)};

  // A new frame takes the entry after the last, which moves down one with a
  // replay. A frame that finds the record full is lost, because its peer has
  // sent beyond its credit.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      if (record && (replay ? record_count == 3'(i + 1) : record_count == 3'(i))) begin
        record_code[i] <= held_sof_code;
      end else if (replay && i < RECORD_DEPTH - 1) begin
        record_code[i] <= record_code[(i + 1) % RECORD_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      record_count <= '0;
    end else if (record && !replay && record_count != 3'(RECORD_DEPTH)) begin
      record_count <= record_count + 1'b1;
    end else if (replay && !record) begin
      record_count <= record_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      dropping <= 1'b0;
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eof <= 1'b0;
      out_half <= 1'b0;
      out_code <= '0;
      out_status <= '0;
    end else begin
      if (emit) begin
        dropping <= !take & !held_last;
      end else if (dropped && !out_eof) begin
        dropping <= 1'b1;
      end

      if (dropped) begin
        out_eof <= 1'b1;
        out_half <= 1'b1;
        if (!out_sof) begin
          out_code <= EOF_A;
        end
        out_status <= 2'b10;
      end else if (replay) begin
        out_valid <= 1'b1;
        out_sof <= 1'b1;
        out_eof <= 1'b1;
        out_half <= 1'b1;
        out_code <= record_code[0];
        out_status <= 2'b10;
      end else if (take) begin
        out_valid <= 1'b1;
        out_sof <= held_first;
        out_eof <= held_last;
        out_half <= held_last & held_half;
        out_code <= emit_code;
        out_status <= emit_status;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  // The data register loads every cycle. Outside a taken beat it holds nothing
  // that is written as a frame word, so it needs no enable.
  always_ff @(posedge clk) begin
    out_data <= held_data;
  end

  assign fr_valid = out_valid & !fifo_full;
  assign fr_data = out_data;
  assign fr_sof = out_sof;
  assign fr_eof = out_eof;
  assign fr_half = out_half;
  assign fr_code = out_code;
  assign fr_status = out_status;

  // FRAME WORDS IN FLIGHT
  // Link control waits for this before it asks for a flush, because a frame closed
  // by the link reset takes several cycles to reach the FIFO. No frame starts while
  // the link is not active, so once high it stays high until the link is active again.
  assign fr_idle = !(open_q | word_start | word_content0 | word_content1 | word_close | odd_valid
                     | step_valid | pair_close | held_valid | out_valid | recorded);

  // CHECKS
  // Frames are recorded in line order and the rest of a recorded frame is
  // dropped, so the record is empty whenever a beat is taken. The flag starts
  // at 0 and only the check reads it, so synthesis removes it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(take && recorded));
    end
  end

endmodule
