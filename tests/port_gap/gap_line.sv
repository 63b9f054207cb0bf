// One direction of the link: checks frames, measures the gaps between them and can stand in for the sender.
`timescale 1ns / 1ps

module gap_line
  import fcle_pkg::*;
#(
  parameter string NAME = "link"
) (
  input  logic        clk,                  // the sender's pcs_tx_clk
  input  logic [63:0] tx_data,
  input  logic [7:0]  tx_ctrl,
  output logic [63:0] rx_data,
  output logic [7:0]  rx_ctrl
);

  bit enabled = 0;                          // checks start once the link is up
  bit drop_rrdy = 0;                        // R_RDYs become IDLE on the way
  bit shift = 0;                            // words reach the receiver one word later, paired anew
  int errors = 0;
  int sof_count = 0;
  int eof_count = 0;
  int abort_count = 0;
  int rrdy_count = 0;                       // delivered to the receiver
  int rrdy_sent = 0;                        // sent, dropped ones included

  // GAPS
  // A gap runs from an EOF to the next SOF. Its longest run of fill words decides
  // whether the receiver's store can delete or insert a fill word in it.
  bit in_frame = 0;
  bit in_gap = 0;
  int fill_run = 0;
  int gap_run = 0;                          // longest run of fill words in this gap
  int gap_words = 0;
  int gaps = 0;
  int gaps_without_pair = 0;                // no two fill words in a row
  int gaps_under_three = 0;                 // no three fill words in a row
  int pairless_streak = 0;
  int longest_pairless_streak = 0;
  int shortest_run = 1000;
  int longest_gap = 0;
  longint gap_word_total = 0;
  logic [31:0] frame [$];

  // LINE USE
  bit     measure = 0;
  longint words_measured = 0;
  longint frame_words_measured = 0;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] word);
    logic feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      feedback = crc[0] ^ word[bit_index];
      crc = crc >> 1;
      if (feedback) begin
        crc = crc ^ 32'hEDB8_8320;
      end
    end
    return crc;
  endfunction

  task automatic fault(input string text);
    $display("ERROR %s at %0t: %s", NAME, $time, text);
    errors++;
  endtask

  function automatic bit is_sof(input logic [31:0] word);
    return word inside {OS_SOFI3, OS_SOFN3, OS_SOFI2, OS_SOFN2};
  endfunction

  function automatic bit is_eof(input logic [31:0] word);
    return word inside {OS_EOFN, OS_EOFT, OS_EOFNI, OS_EOFA};
  endfunction

  // WORD CHECK
  task automatic check_word(input logic [31:0] word, input logic control);
    logic [31:0] crc;
    if (measure) begin
      words_measured++;
      if (in_frame || (control && is_sof(word))) begin
        frame_words_measured++;
      end
    end
    if (!control) begin
      if (!in_frame) begin
        fault($sformatf("data word %h outside a frame", word));
      end else begin
        frame.push_back(word);
      end
      return;
    end
    if (in_frame && !is_eof(word)) begin
      fault($sformatf("ordered set %h inside a frame", word));
      return;
    end
    if (is_sof(word)) begin
      if (in_gap) begin
        gaps++;
        gap_word_total += longint'(gap_words);
        if (gap_words > longest_gap) begin
          longest_gap = gap_words;
        end
        if (gap_run < shortest_run) begin
          shortest_run = gap_run;
        end
        if (gap_run < 3) begin
          gaps_under_three++;
        end
        if (gap_run < 2) begin
          gaps_without_pair++;
          pairless_streak++;
          if (pairless_streak > longest_pairless_streak) begin
            longest_pairless_streak = pairless_streak;
          end
        end else begin
          pairless_streak = 0;
        end
        if (gap_words < 2) begin
          fault($sformatf("%0d words between EOF and SOF", gap_words));
        end
      end
      in_frame = 1;
      in_gap = 0;
      frame.delete();
      sof_count++;
      return;
    end
    if (is_eof(word)) begin
      if (word == OS_EOFA) begin
        abort_count++;
        fault("frame closed with EOFa");
      end else if (frame.size() < 7) begin
        fault($sformatf("frame of %0d words", frame.size()));
      end else begin
        crc = 32'hFFFF_FFFF;
        for (int i = 0; i + 1 < frame.size(); i++) begin
          crc = crc_step(crc, frame[i]);
        end
        if (~crc != frame[frame.size() - 1]) begin
          fault($sformatf("CRC %h, expected %h", frame[frame.size() - 1], ~crc));
        end
      end
      eof_count++;
      in_frame = 0;
      in_gap = 1;
      fill_run = 0;
      gap_run = 0;
      gap_words = 0;
      return;
    end
    if (word == OS_R_RDY) begin
      rrdy_count++;
    end
    if (word inside {OS_IDLE, OS_ARB_FF}) begin
      fill_run++;
      if (fill_run > gap_run) begin
        gap_run = fill_run;
      end
    end else begin
      fill_run = 0;
    end
    gap_words++;
  endtask

  // PEER
  // Frames of source 0 with gaps as tight as the transmit rules allow: the due
  // R_RDYs, then exactly two fill words that straddle two cycles, then the SOF in
  // word 1. The frames have an even number of words, so every EOF falls in word
  // 0, and R_RDYs go out in pairs to keep that order. A receiving store that acts
  // only on two fill words within one cycle never finds one.
  bit          peer = 0;                    // the peer's words in the place of the sender's
  int          peer_login = 3;
  int          peer_length = 533;           // header and payload words
  int          peer_rrdys_due = 0;          // kept by the bench
  int          peer_rrdys_back = 0;         // R_RDYs for the peer's frames, kept by the bench
  int          peer_frames = 0;
  int          peer_limit = 0;              // frames to send
  int          peer_position = -1;          // word of the frame being sent, -1 in a gap
  int          peer_fills = 0;
  int          peer_rrdys_left = 0;
  logic [31:0] peer_crc;

  function automatic logic [31:0] peer_data(input int index);
    return {4'd0, 12'(peer_frames), 16'(index)} ^ 32'h3C5A_0000;
  endfunction

  function automatic void peer_word(input int lane, output logic [31:0] word, output logic control);
    logic [31:0] sof_words [4] = '{OS_SOFI3, OS_SOFN3, OS_SOFI2, OS_SOFN2};
    logic [31:0] eof_words [3] = '{OS_EOFN, OS_EOFT, OS_EOFNI};
    control = 1'b1;
    if (peer_position > 0 && peer_position <= peer_length) begin
      word = peer_data(peer_position - 1);
      control = 1'b0;
      peer_crc = crc_step(peer_crc, word);
      peer_position++;
    end else if (peer_position == peer_length + 1) begin
      word = ~peer_crc;
      control = 1'b0;
      peer_position++;
    end else if (peer_position > peer_length + 1) begin
      word = eof_words[peer_frames % 3];
      peer_frames++;
      peer_position = -1;
      peer_fills = 0;
      // The first fill word must fall in word 1.
      if (lane == 0) begin
        peer_rrdys_left = (peer_rrdys_due >= 2) ? 2 : 0;
      end else begin
        peer_rrdys_left = (peer_rrdys_due >= 1) ? 1 : 0;
      end
    end else if (peer_rrdys_left > 0) begin
      word = OS_R_RDY;
      peer_rrdys_left--;
      peer_rrdys_due--;
    end else if (peer_fills >= 2 && lane == 1 && peer_frames < peer_limit && peer_frames - peer_rrdys_back < peer_login) begin
      word = sof_words[peer_frames % 4];
      peer_crc = 32'hFFFF_FFFF;
      peer_position = 1;
    end else begin
      word = OS_IDLE;
      peer_fills++;
    end
  endfunction

  // Words move on the falling edge, half a cycle after the sender's register.
  initial begin
    rx_data = {OS_IDLE, OS_IDLE};
    rx_ctrl = 8'h11;
  end

  logic [31:0] carried_word = OS_IDLE;
  logic        carried_control = 1'b1;

  always @(negedge clk) begin
    logic [31:0] word [2];
    logic        control [2];
    for (int lane = 0; lane < 2; lane++) begin
      word[lane] = tx_data[32 * lane +: 32];
      control[lane] = tx_ctrl[4 * lane];
      if (control[lane] && word[lane] == OS_R_RDY) begin
        rrdy_sent++;
      end
      if (peer) begin
        peer_word(lane, word[lane], control[lane]);
      end else if (drop_rrdy && control[lane] && word[lane] == OS_R_RDY) begin
        word[lane] = OS_IDLE;
      end
      if (enabled) begin
        check_word(word[lane], control[lane]);
      end
    end
    if (shift) begin
      rx_data <= {word[0], carried_word};
      rx_ctrl <= {3'b000, control[0], 3'b000, carried_control};
    end else begin
      rx_data <= {word[1], word[0]};
      rx_ctrl <= {3'b000, control[1], 3'b000, control[0]};
    end
    carried_word = word[1];
    carried_control = control[1];
  end

endmodule
