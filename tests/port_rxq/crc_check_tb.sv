// The receive CRC checker alone, with short frames back to back and a receive FIFO that fills at random.
`timescale 1ns / 1ps

module crc_check_tb;

  import fcle_pkg::*;
  import port_rxq_pkg::*;

  localparam int CYCLES = 1000000;

  logic clk = 1'b0;
  logic srst_n = 1'b0;

  always #0.5 clk = !clk;

  // CHECKER
  logic [63:0] ew_data;
  logic [3:0]  ew_kind0;
  logic [3:0]  ew_kind1;
  logic [1:0]  ew_code0;
  logic [1:0]  ew_code1;
  logic        fifo_full = 1'b0;
  logic        fr_valid;
  logic [63:0] fr_data;
  logic        fr_sof;
  logic        fr_eof;
  logic        fr_half;
  logic [1:0]  fr_code;
  logic [1:0]  fr_status;
  logic        fr_idle;
  logic [1:0]  ev_rrdy;
  logic        ev_bbscs;
  logic        ev_bbscr;
  logic        ev_sof;
  logic        ev_rrdy_after;
  logic        ev_sof_after;
  logic        ev_lr;
  logic        ev_lrr;
  logic        ev_idle;
  logic        ev_nos_ols;

  rx_crc_check u_check (
    .clk           (clk),
    .srst_n        (srst_n),
    .ew_valid      (1'b1),
    .ew_data       (ew_data),
    .ew_kind0      (ew_kind0),
    .ew_kind1      (ew_kind1),
    .ew_code0      (ew_code0),
    .ew_code1      (ew_code1),
    .link_active   (1'b1),
    .fifo_full     (fifo_full),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fr_sof        (fr_sof),
    .fr_eof        (fr_eof),
    .fr_half       (fr_half),
    .fr_code       (fr_code),
    .fr_status     (fr_status),
    .fr_idle       (fr_idle),
    .ev_rrdy       (ev_rrdy),
    .ev_bbscs      (ev_bbscs),
    .ev_bbscr      (ev_bbscr),
    .ev_sof        (ev_sof),
    .ev_rrdy_after (ev_rrdy_after),
    .ev_sof_after  (ev_sof_after),
    .ev_lr         (ev_lr),
    .ev_lrr        (ev_lrr),
    .ev_idle       (ev_idle),
    .ev_nos_ols    (ev_nos_ols)
  );

  // WORD SOURCE
  // Frames of 6 to 40 words, or runts of 0 to 3, with 0 to 4 fill words between
  // them. A frame starts only while fewer than CREDIT frames are still to close
  // on the FIFO side, as a peer that keeps to its credit would send them.
  int     credit = 3;
  bit     sending = 1;
  int     started = 0;
  int     closed = 0;
  frame_t sent [$];
  int     words_left = 0;
  int     word_index = 0;
  int     gap = 0;
  bit     eof_due = 0;
  frame_t frame;
  logic [31:0] crc;

  function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [31:0] word);
    logic feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      feedback = value[0] ^ word[bit_index];
      value = value >> 1;
      if (feedback) begin
        value = value ^ 32'hEDB8_8320;
      end
    end
    return value;
  endfunction

  task automatic next_word(output logic [3:0] kind, output logic [1:0] code, output logic [31:0] word);
    code = '0;
    word = 32'hFFFF_FFFF;
    kind = KIND_IDLE;
    if (words_left > 0) begin
      kind = KIND_DATA;
      if (word_index < frame.words) begin
        word = frame_word(frame.id, word_index);
        crc = crc_step(crc, word);
      end else begin
        word = ~crc;
      end
      word_index++;
      words_left--;
    end else if (eof_due) begin
      kind = KIND_EOF;
      code = frame.eof_code;
      eof_due = 0;
      gap = $urandom_range(4);
    end else if (gap > 0) begin
      gap--;
    end else if (srst_n && sending && started - closed < credit && $urandom_range(2) == 0) begin
      frame.id = started;
      frame.sof_code = 2'($urandom_range(3));
      frame.eof_code = 2'($urandom_range(2));
      frame.crc = $urandom_range(3) != 0;
      frame.words = frame.crc ? $urandom_range(40, MIN_FRAME_WORDS) : $urandom_range(3);
      sent.push_back(frame);
      started++;
      kind = KIND_SOF;
      code = frame.sof_code;
      words_left = frame.words + int'(frame.crc);
      word_index = 0;
      crc = 32'hFFFF_FFFF;
      eof_due = 1;
    end
  endtask

  // FIFO FULL
  // Runs of a full FIFO and runs of room alternate. One run in four is long
  // (50 to 400 cycles full, 20 to 100 with room), the others are short.
  int run_left = 0;

  always @(posedge clk) begin
    logic [3:0]  kind [2];
    logic [1:0]  code [2];
    logic [31:0] word [2];
    for (int position = 0; position < 2; position++) begin
      next_word(kind[position], code[position], word[position]);
    end
    ew_kind0 <= kind[0];
    ew_kind1 <= kind[1];
    ew_code0 <= code[0];
    ew_code1 <= code[1];
    ew_data <= {word[1], word[0]};

    if (!sending) begin
      fifo_full <= 1'b0;
    end else if (run_left == 0) begin
      fifo_full <= !fifo_full;
      if (fifo_full) begin
        run_left = ($urandom_range(3) == 0) ? $urandom_range(100, 20) : $urandom_range(6, 1);
      end else begin
        run_left = ($urandom_range(3) == 0) ? $urandom_range(400, 50) : $urandom_range(8, 1);
      end
    end else begin
      run_left--;
    end
  end

  // FIFO SIDE
  // Beats are sampled half a cycle after the edge that writes them.
  int     errors = 0;
  int     frames_cut = 0;
  int     frames_one_beat = 0;
  bit     in_frame = 0;
  int     beat_words = 0;
  frame_t current;

  // A lost frame puts every later one out of step, so only the first faults are shown.
  task automatic fault(input string text);
    if (errors < 10) begin
      $display("ERROR %s at %0t", text, $time);
    end
    errors++;
  endtask

  always @(negedge clk) begin
    logic [31:0] word;
    bit          cut;
    if (srst_n && fr_valid) begin
      if (fr_sof) begin
        if (in_frame) begin
          fault($sformatf("SOF inside frame %0d", current.id));
        end
        if (sent.size() == 0) begin
          fault("frame start with no frame sent");
        end else begin
          current = sent.pop_front();
          if (fr_code != current.sof_code) begin
            fault($sformatf("frame %0d has SOF code %0d, sent %0d", current.id, fr_code, current.sof_code));
          end
        end
        in_frame = 1;
        beat_words = 0;
      end else if (!in_frame) begin
        fault("beat outside a frame");
      end

      cut = fr_eof && fr_status[STATUS_FRAME_ERROR];
      if (!cut) begin
        for (int half = 0; half < ((fr_eof && fr_half) ? 1 : 2); half++) begin
          word = fr_data[32 * half +: 32];
          if (word != frame_word(current.id, beat_words)) begin
            fault($sformatf("frame %0d word %0d is %h", current.id, beat_words, word));
          end
          beat_words++;
        end
      end

      if (fr_eof) begin
        in_frame = 0;
        closed++;
        if (cut && current.crc) begin
          frames_cut++;
          frames_one_beat += fr_sof;
        end
        if (cut && !fr_sof && fr_code != EOF_A) begin
          fault($sformatf("cut frame %0d ends with EOF code %0d", current.id, fr_code));
        end
        if (!cut && (!current.crc || beat_words != current.words || fr_status != 2'b00 || fr_code != current.eof_code)) begin
          fault($sformatf("frame %0d ends after %0d of %0d words, status %b, EOF code %0d",
                          current.id, beat_words, current.words, fr_status, fr_code));
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("credit=%d", credit));
    repeat (4) @(posedge clk);
    srst_n = 1'b1;
    repeat (CYCLES) @(posedge clk);
    sending = 0;
    repeat (1000) @(posedge clk);
    if (closed != started) begin
      $display("ERROR %0d of %0d frames closed on the FIFO side", closed, started);
      errors++;
    end
    if (frames_cut == 0) begin
      $display("ERROR no frame met a full FIFO");
      errors++;
    end
    $display("credit %0d: %0d frames sent, %0d closed, %0d cut by a full FIFO (%0d of one beat)",
             credit, started, closed, frames_cut, frames_one_beat);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
