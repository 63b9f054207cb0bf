// Link partner of one port: link reset as the responder, frames within its credit.
`timescale 1ns / 1ps

module peer_model
  import fcle_pkg::*;
  import port_rxq_pkg::*;
#(
  parameter int LOGIN = 3
) (
  input  logic        clk,                  // the port's rx_clk
  output logic [63:0] rx_data,
  output logic [7:0]  rx_ctrl,
  input  logic        tx_clk,               // the port's pcs_tx_clk
  input  logic [63:0] tx_data,
  input  logic [7:0]  tx_ctrl
);

  localparam int PEER_OFFLINE = 0;
  localparam int PEER_LR_RX = 1;
  localparam int PEER_ACTIVE = 2;

  int          state = PEER_OFFLINE;
  frame_t      to_send [$];                 // frames handed over by the bench
  int          frames_sent = 0;
  int          credit_count = 0;            // BB_Credit_CNT of the peer
  int          rrdys = 0;
  int          lrs = 0;
  int          lrrs = 0;
  int          errors = 0;
  int          gap_least = 2;               // fill words before each SOF
  int          gap_most = 6;

  // FRAME WORDS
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

  function automatic logic [31:0] sof_word(input logic [1:0] code);
    case (code)
      SOF_I3: return OS_SOFI3;
      SOF_N3: return OS_SOFN3;
      SOF_I2: return OS_SOFI2;
      default: return OS_SOFN2;
    endcase
  endfunction

  function automatic logic [31:0] eof_word(input logic [1:0] code);
    case (code)
      EOF_N: return OS_EOFN;
      EOF_T: return OS_EOFT;
      default: return OS_EOFNI;
    endcase
  endfunction

  // TRANSMIT
  // Words wait in a line with their control flag in bit 32. A frame is put in
  // whole once the gap before it has been sent and a credit is free.
  logic [32:0] line [$];
  int          gap = 0;
  int          gap_due = 2;

  function automatic void queue_frame(input frame_t frame);
    logic [31:0] crc;
    logic [31:0] word;
    crc = 32'hFFFF_FFFF;
    line.push_back({1'b1, sof_word(frame.sof_code)});
    for (int index = 0; index < frame.words; index++) begin
      word = frame_word(frame.id, index);
      crc = crc_step(crc, word);
      line.push_back({1'b0, word});
    end
    if (frame.crc) begin
      line.push_back({1'b0, ~crc});
    end
    line.push_back({1'b1, eof_word(frame.eof_code)});
  endfunction

  function automatic logic [32:0] next_word();
    frame_t frame;
    if (line.size() == 0) begin
      case (state)
        PEER_OFFLINE: return {1'b1, OS_OLS};
        PEER_LR_RX: return {1'b1, OS_LRR};
        default: begin
          if (gap >= gap_due && to_send.size() > 0 && credit_count < LOGIN) begin
            frame = to_send.pop_front();
            queue_frame(frame);
            credit_count++;
            frames_sent++;
            gap = 0;
            gap_due = $urandom_range(gap_most, gap_least);
          end else begin
            gap++;
            return {1'b1, OS_IDLE};
          end
        end
      endcase
    end
    return line.pop_front();
  endfunction

  initial begin
    rx_data = {OS_OLS, OS_OLS};
    rx_ctrl = 8'h11;
  end

  always @(negedge clk) begin
    logic [32:0] word [2];
    word[0] = next_word();
    word[1] = next_word();
    rx_data <= {word[1][31:0], word[0][31:0]};
    rx_ctrl <= {3'b000, word[1][32], 3'b000, word[0][32]};
  end

  // RECEIVE
  // The port sends no frame here, so any SOF or data word is an error.
  task automatic fault(input string text);
    $display("ERROR peer at %0t: %s", $time, text);
    errors++;
  endtask

  always @(negedge tx_clk) begin
    logic [31:0] word;
    logic        control;
    for (int position = 0; position < 2; position++) begin
      word = tx_data[32 * position +: 32];
      control = tx_ctrl[4 * position];
      if (!control) begin
        fault($sformatf("data word %h from the port", word));
      end else begin
        case (word)
          OS_R_RDY: begin
            rrdys++;
            if (state == PEER_ACTIVE) begin
              if (credit_count == 0) begin
                fault("R_RDY with no frame outstanding");
              end else begin
                credit_count--;
              end
            end
          end
          OS_LR: begin
            lrs++;
            if (state != PEER_LR_RX) begin
              state = PEER_LR_RX;
              credit_count = 0;
            end
          end
          OS_LRR: begin
            lrrs++;
          end
          OS_IDLE, OS_ARB_FF: begin
            if (state == PEER_LR_RX) begin
              state = PEER_ACTIVE;
              gap = 0;
              gap_due = 8;
            end
          end
          OS_OLS, OS_NOS, OS_BB_SCS, OS_BB_SCR: begin
          end
          default: fault($sformatf("ordered set %h from the port", word));
        endcase
      end
    end
  end

endmodule
