// One direction of the loopback link: checks the word stream and can lose an R_RDY or a frame.
`timescale 1ns / 1ps

module link_channel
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

  bit enabled = 0;                          // checks start once the sender is out of reset
  int drop_rrdy = 0;                        // R_RDYs still to be lost
  int drop_frame = 0;                       // frames still to be lost
  int frames_dropped = 0;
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
  bit in_frame = 0;
  int gap = 100;
  logic [31:0] frame [$];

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
      if (dropping) begin
        if (control[position] && word[position] inside {OS_EOFN, OS_EOFT, OS_EOFNI, OS_EOFA}) begin
          dropping = 0;
        end
        word[position] = OS_IDLE;
        control[position] = 1'b1;
      end else if (control[position] && word[position] == OS_R_RDY && drop_rrdy > 0) begin
        drop_rrdy--;
        word[position] = OS_IDLE;
      end

      if (enabled) begin
        check_word(word[position], control[position], position);
      end
    end

    rx_data <= {word[1], word[0]};
    rx_ctrl <= {3'b000, control[1], 3'b000, control[0]};
  end

endmodule
