// One direction of the loopback link: checks the word stream and puts faults on the line.
`timescale 1ns / 1ps

module link_channel
  import fcle_pkg::*;
#(
  parameter string NAME = "link",
  parameter bit    LATE_BB_SC = 1'b0        // a BB_SC moves up to the next word that is not a fill word
) (
  input  logic        clk,                  // the sender's pcs_tx_clk
  input  logic [63:0] tx_data,
  input  logic [7:0]  tx_ctrl,
  output logic [63:0] rx_data,
  output logic [7:0]  rx_ctrl
);

  bit enabled = 0;                          // checks start once the sender is out of reset
  int drop_rrdy = 0;                        // R_RDYs still to be lost
  int drop_frame = 0;                       // frames still to be lost
  int corrupt_sof = 0;                      // SOFs still to be corrupted
  int nos_after_sof = 0;                    // frames still to get NOS in place of their first word
  int nos_sent = 0;
  int frames_dropped = 0;                   // lost whole or by their SOF
  int sofs_corrupted = 0;
  int sof_count = 0;
  int eof_count = 0;
  int abort_count = 0;
  int rrdy_count = 0;
  int bbscs_count = 0;
  int bbscr_count = 0;
  int lr_count = 0;
  int lrr_count = 0;
  int errors = 0;
  bit dropping = 0;
  bit corrupting = 0;                       // the rest of a frame whose SOF was corrupted
  bit in_frame = 0;
  int gap = 100;
  logic [31:0] frame [$];

  // LINE DELAY
  // A BB_SC followed by a fill word is held back and sent in the place of the last
  // fill word before the next other word, or of the sixteenth fill word, as fill
  // words deleted before it and inserted after it would move it. Its own place
  // takes a fill word. The line runs one cycle late to see the word after the one
  // it sends.
  localparam int HOLD_WORDS = 16;

  logic [32:0] line [$];                    // control flag in bit 32
  logic [32:0] held;
  bit          holding = 0;
  int          held_words = 0;

  initial begin
    for (int i = 0; i < 2 * int'(LATE_BB_SC); i++) begin
      line.push_back({1'b1, OS_IDLE});
    end
  end

  function automatic bit is_bb_sc(input logic [32:0] entry);
    return entry[32] && entry[31:0] inside {OS_BB_SCS, OS_BB_SCR};
  endfunction

  function automatic bit is_fill(input logic [32:0] entry);
    return entry[32] && entry[31:0] inside {OS_IDLE, OS_ARB_FF};
  endfunction

  // FILL DELETION
  // One fill word is deleted from the run that follows LRR, where the receiver's
  // elastic store would delete it when its rx_clk runs fast, and one is inserted
  // after the next EOF, which gives the line its delay back. A run with fewer
  // than two fill words loses none. The ports' own stores delete at the bench's
  // ppm offset too, but at 200 ppm only once in 5,000 words, so one would
  // land in the few fill words after LRR only by chance.
  int delete_after_lrr = 0;                 // runs after LRR still to lose a fill word
  int fills_deleted = 0;
  int runs_too_short = 0;
  bit lrr_run = 0;                          // LRR sent, and only fill words since
  bit fill_before = 0;                      // the last word on the line is a fill word
  bit insert_owed = 0;
  bit insert_due = 0;

  // FALSE WORDS
  // The next false_from that follows another false_from on the line reaches the
  // receiver as false_to, as a line error would leave it. The checker takes the
  // word that was sent.
  int          false_words = 0;
  int          false_sent = 0;
  logic [31:0] false_from = OS_IDLE;
  logic [31:0] false_to = OS_LR;
  logic [32:0] last_sent = '0;

  // EXTRA LINE DELAY
  // The line grows or shrinks by one fill word a cycle, where two stand in a row,
  // until it holds delay_cycles more cycles of words, and one word more with
  // odd_word. The odd word moves the receiver's word pairing.
  int delay_cycles = 0;
  bit odd_word = 0;
  int delay_words = 0;

  // WORDS FROM LRR TO SOF
  int words_after_lrr = -1;
  int sof_after_lrr = -1;                   // words between the last LRR and the SOF after it

  function automatic void push_word(input logic [32:0] entry);
    bit fill;
    fill = is_fill(entry);
    if (entry[32] && entry[31:0] == OS_LRR) begin
      words_after_lrr = 0;
    end else if (entry[32] && entry[31:0] inside {OS_SOFI3, OS_SOFN3, OS_SOFI2, OS_SOFN2} && words_after_lrr >= 0) begin
      sof_after_lrr = words_after_lrr;
      words_after_lrr = -1;
    end else if (words_after_lrr >= 0) begin
      words_after_lrr++;
    end

    if (entry[32] && entry[31:0] == OS_LRR) begin
      lrr_run = 1;
    end else if (!fill && lrr_run) begin
      lrr_run = 0;
      if (delete_after_lrr > 0) begin
        delete_after_lrr--;
        runs_too_short++;
      end
    end else if (fill && fill_before && lrr_run && delete_after_lrr > 0) begin
      delete_after_lrr--;
      fills_deleted++;
      lrr_run = 0;
      insert_owed = 1;
      return;
    end
    if (insert_owed && entry[32] && entry[31:0] inside {OS_EOFN, OS_EOFT, OS_EOFNI, OS_EOFA}) begin
      insert_owed = 0;
      insert_due = 1;
    end else if (insert_due && fill && fill_before) begin
      insert_due = 0;
      line.push_back(entry);
    end
    line.push_back(entry);
    fill_before = fill;
  endfunction

  function automatic logic [32:0] next_out();
    logic [32:0] entry;
    entry = line.pop_front();
    if (holding) begin
      held_words++;
      if (is_fill(entry) && (!is_fill(line[0]) || held_words >= HOLD_WORDS)) begin
        holding = 0;
        return held;
      end
    end else if (is_bb_sc(entry) && is_fill(line[0])) begin
      holding = 1;
      held = entry;
      held_words = 0;
      return {1'b1, OS_IDLE};
    end
    return entry;
  endfunction

  initial begin
    rx_data = {OS_IDLE, OS_IDLE};
    rx_ctrl = 8'h11;
  end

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

  task automatic check_word(input logic [31:0] word, input logic control, input int position);
    logic [31:0] crc;
    if (!control) begin
      if (!in_frame) begin
        fault($sformatf("data word %h outside a frame", word));
      end else begin
        frame.push_back(word);
      end
      return;
    end
    case (word)
      OS_SOFI3, OS_SOFN3, OS_SOFI2, OS_SOFN2: begin
        if (in_frame) begin
          fault("SOF inside a frame");
        end
        if (position != 0) begin
          fault("SOF in word 1");
        end
        if (gap < 2) begin
          fault($sformatf("%0d words between EOF and SOF", gap));
        end
        in_frame = 1;
        frame.delete();
        sof_count++;
      end
      OS_EOFN, OS_EOFT, OS_EOFNI, OS_EOFA: begin
        if (!in_frame) begin
          fault("EOF outside a frame");
        end else if (word == OS_EOFA) begin
          abort_count++;
        end else begin
          crc = 32'hFFFF_FFFF;
          for (int i = 0; i + 1 < frame.size(); i++) begin
            crc = crc_step(crc, frame[i]);
          end
          if (frame.size() < 7) begin
            fault($sformatf("frame of %0d words", frame.size()));
          end else if (~crc != frame[frame.size() - 1]) begin
            fault($sformatf("CRC %h, expected %h", frame[frame.size() - 1], ~crc));
          end
          eof_count++;
        end
        in_frame = 0;
        gap = 0;
        return;
      end
      OS_R_RDY: rrdy_count++;
      OS_BB_SCS: bbscs_count++;
      OS_BB_SCR: bbscr_count++;
      OS_LR: lr_count++;
      OS_LRR: lrr_count++;
      OS_IDLE, OS_ARB_FF, OS_OLS, OS_NOS: begin
      end
      default: fault($sformatf("unknown ordered set %h", word));
    endcase
    if (in_frame && !(word inside {OS_SOFI3, OS_SOFN3, OS_SOFI2, OS_SOFN2})) begin
      fault($sformatf("ordered set %h inside a frame", word));
    end
    if (!in_frame) begin
      gap++;
    end
  endtask

  // Words move on the falling edge, half a cycle after the sender's register.
  always @(negedge clk) begin
    logic [31:0] word [2];
    logic        control [2];
    bit          skip;                      // a word of the corrupted frame, which is not checked
    bit          nos_next;                  // word 1 of this cycle becomes NOS
    logic [31:0] sent_word;
    logic        sent_control;

    nos_next = 0;

    for (int position = 0; position < 2; position++) begin
      word[position] = tx_data[32 * position +: 32];
      control[position] = tx_ctrl[4 * position];
      if (tx_ctrl[4 * position +: 4] != {3'b000, control[position]}) begin
        fault("control flag off byte 0");
      end

      if (!dropping && control[position] && drop_frame > 0 && word[position] inside {OS_SOFI3, OS_SOFN3, OS_SOFI2, OS_SOFN2}) begin
        dropping = 1;
        drop_frame--;
        frames_dropped++;
      end
      // A corrupted SOF becomes an ordered set that the receiver does not know, so
      // the words and the EOF of its frame reach the receiver outside a frame.
      skip = corrupting;
      if (!dropping && !corrupting && control[position] && corrupt_sof > 0 && word[position] inside {OS_SOFI3, OS_SOFN3, OS_SOFI2, OS_SOFN2}) begin
        corrupting = 1;
        skip = 1;
        corrupt_sof--;
        sofs_corrupted++;
        frames_dropped++;
        word[position] = word[position] ^ 32'h0100_0000;
      end else if (corrupting) begin
        if (control[position] && word[position] inside {OS_EOFN, OS_EOFT, OS_EOFNI, OS_EOFA}) begin
          corrupting = 0;
          gap = 0;
        end
      end else if (dropping) begin
        if (control[position] && word[position] inside {OS_EOFN, OS_EOFT, OS_EOFNI, OS_EOFA}) begin
          dropping = 0;
        end
        word[position] = OS_IDLE;
        control[position] = 1'b1;
      end else if (control[position] && word[position] == OS_R_RDY && drop_rrdy > 0) begin
        drop_rrdy--;
        word[position] = OS_IDLE;
      end

      // The checker takes the word that was sent, not the NOS put in its place.
      sent_word = word[position];
      sent_control = control[position];
      if (false_words > 0 && control[position] && word[position] == false_from && last_sent == {1'b1, false_from}) begin
        word[position] = false_to;
        false_words--;
        false_sent++;
      end
      last_sent = {sent_control, sent_word};
      if (position == 1 && nos_next) begin
        word[position] = OS_NOS;
        control[position] = 1'b1;
        nos_sent++;
      end
      if (position == 0 && !dropping && !corrupting && nos_after_sof > 0 && control[0] && word[0] inside {OS_SOFI3, OS_SOFN3, OS_SOFI2, OS_SOFN2}) begin
        nos_next = 1;
        nos_after_sof--;
      end

      if (enabled && !skip) begin
        check_word(sent_word, sent_control, position);
      end
    end

    push_word({control[0], word[0]});
    push_word({control[1], word[1]});
    if (!holding && line.size() > 2 && is_fill(line[0]) && is_fill(line[1])) begin
      if (delay_words < 2 * delay_cycles + int'(odd_word)) begin
        line.push_front(line[0]);
        delay_words++;
      end else if (delay_words > 2 * delay_cycles + int'(odd_word)) begin
        void'(line.pop_front());
        delay_words--;
      end
    end
    for (int position = 0; position < 2; position++) begin
      if (LATE_BB_SC) begin
        {control[position], word[position]} = next_out();
      end else begin
        {control[position], word[position]} = line.pop_front();
      end
    end

    rx_data <= {word[1], word[0]};
    rx_ctrl <= {3'b000, control[1], 3'b000, control[0]};
  end

endmodule
