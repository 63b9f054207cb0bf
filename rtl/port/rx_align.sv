// Receive word aligner and ordered-set decoder.
module rx_align
  import fcle_pkg::*;
(
  input  logic        clk,                  // rx_clk
  input  logic        srst_n,
  input  logic [63:0] rx_data,              // byte 0 in bits 7:0, first on the line
  input  logic [7:0]  rx_ctrl,
  output logic        al_valid,
  output logic [63:0] al_data,              // earlier word in bits 31:0
  output logic [3:0]  al_kind0,
  output logic [3:0]  al_kind1,
  output logic [1:0]  al_code0,
  output logic [1:0]  al_code1,
  output logic        al_lock
);

  localparam int LOCK_COUNT = 3;            // ordered sets in a row at one offset
  localparam int MISS_COUNT = 3;            // bad words in a row that drop lock

  // INPUT AND WINDOW REGISTERS
  logic [63:0] in_data;
  logic [7:0]  in_ctrl;
  logic [63:0] prev_data;
  logic [7:0]  prev_ctrl;

  always_ff @(posedge clk) begin
    in_data <= rx_data;
    in_ctrl <= rx_ctrl;
    prev_data <= in_data;
    prev_ctrl <= in_ctrl;
  end

  // K28.5 SEARCH
  // Ordered sets start on a multiple of four bytes, so a K28.5 in lane j sets the
  // word offset j mod 4. Lanes j and j + 4 agree on it.
  logic [7:0] comma;
  logic [3:0] offset_hit;
  logic [1:0] offset_count [4];
  logic [1:0] last_offset;
  logic       several_offsets;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      comma[lane] = in_ctrl[lane] & (in_data[8*lane +: 8] == K28_5);
    end
    for (int offset = 0; offset < 4; offset++) begin
      offset_hit[offset] = comma[offset] | comma[offset+4];
      offset_count[offset] = {1'b0, comma[offset]} + {1'b0, comma[offset+4]};
    end
    last_offset = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (comma[lane]) begin
        last_offset = 2'(lane);
      end
    end
    several_offsets = ((offset_hit & (offset_hit - 1'b1)) != '0);
  end

  // WORD LOCK
  logic       locked;
  logic [1:0] lock_offset;
  logic [1:0] candidate;
  logic [1:0] seen;                         // ordered sets in a row at the candidate offset
  logic [1:0] misses;
  logic [2:0] seen_next;
  logic [1:0] misses_next;
  logic       lose_lock;
  logic       word_bad [2];

  always_comb begin
    if (several_offsets) begin
      seen_next = 3'd1;
    end else if (last_offset == candidate) begin
      seen_next = {1'b0, seen} + {1'b0, offset_count[last_offset]};
    end else begin
      seen_next = {1'b0, offset_count[last_offset]};
    end

    // Misses are counted in line order, earlier word first.
    misses_next = misses;
    lose_lock = 1'b0;
    for (int word = 0; word < 2; word++) begin
      if (!word_bad[word]) begin
        misses_next = '0;
      end else if (misses_next == 2'(MISS_COUNT - 1)) begin
        lose_lock = 1'b1;
      end else begin
        misses_next = misses_next + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      locked <= 1'b0;
      lock_offset <= '0;
      candidate <= '0;
      seen <= '0;
      misses <= '0;
    end else if (locked) begin
      misses <= misses_next;
      if (lose_lock) begin
        locked <= 1'b0;
        seen <= '0;
        misses <= '0;
      end
    end else if (offset_hit != '0) begin
      candidate <= last_offset;
      if (seen_next >= 3'(LOCK_COUNT)) begin
        locked <= 1'b1;
        lock_offset <= last_offset;
        seen <= '0;
      end else begin
        seen <= seen_next[1:0];
      end
    end
  end

  // ALIGNMENT
  // The window holds the previous cycle and the first three bytes of the current
  // one. Shifting it down by the lock offset puts two whole words on the lanes.
  logic [87:0]  window_data;
  logic [10:0]  window_ctrl;
  logic [63:0]  shifted_data;
  logic [7:0]   shifted_ctrl;
  logic [63:0]  aligned_data;
  logic [7:0]   aligned_ctrl;
  logic         aligned_locked;

  assign window_data = {in_data[23:0], prev_data};
  assign window_ctrl = {in_ctrl[2:0], prev_ctrl};

  always_comb begin
    case (lock_offset)
      2'd1: begin
        shifted_data = window_data[71:8];
        shifted_ctrl = window_ctrl[8:1];
      end
      2'd2: begin
        shifted_data = window_data[79:16];
        shifted_ctrl = window_ctrl[9:2];
      end
      2'd3: begin
        shifted_data = window_data[87:24];
        shifted_ctrl = window_ctrl[10:3];
      end
      default: begin
        shifted_data = window_data[63:0];
        shifted_ctrl = window_ctrl[7:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    aligned_data <= shifted_data;
    aligned_ctrl <= shifted_ctrl;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      aligned_locked <= 1'b0;
    end else begin
      aligned_locked <= locked & !lose_lock;
    end
  end

  // CLASSIFICATION
  function automatic logic [5:0] classify(input logic [31:0] word, input logic [3:0] flags);
    logic [7:0]  byte1;
    logic [7:0]  byte2;
    logic [7:0]  byte3;
    logic        repeated;
    word_kind_t  kind;
    logic [1:0]  code;
    byte1 = word[15:8];
    byte2 = word[23:16];
    byte3 = word[31:24];
    repeated = (byte2 == byte3);
    kind = KIND_OTHER;
    code = '0;
    if (flags == 4'b0000) begin
      kind = KIND_DATA;
    end else if (flags != 4'b0001 || word[7:0] != K28_5) begin
      kind = KIND_ERROR;
    end else if (word == OS_IDLE) begin
      kind = KIND_IDLE;
    end else if (word == OS_ARB_FF) begin
      kind = KIND_ARB_FF;
    end else if (word == OS_R_RDY) begin
      kind = KIND_R_RDY;
    end else if (word == OS_BB_SCS) begin
      kind = KIND_BB_SCS;
    end else if (word == OS_BB_SCR) begin
      kind = KIND_BB_SCR;
    end else if (word == OS_LR) begin
      kind = KIND_LR;
    end else if (word == OS_LRR) begin
      kind = KIND_LRR;
    end else if (word == OS_NOS) begin
      kind = KIND_NOS;
    end else if (word == OS_OLS) begin
      kind = KIND_OLS;
    end else if (repeated && byte1 == OS_SOFI3[15:8]) begin
      // SOFs, and EOFs of the other running disparity, carry 0xB5 in byte 1.
      case (byte2)
        OS_SOFI3[23:16]: begin
          kind = KIND_SOF;
          code = SOF_I3;
        end
        OS_SOFN3[23:16]: begin
          kind = KIND_SOF;
          code = SOF_N3;
        end
        OS_SOFI2[23:16]: begin
          kind = KIND_SOF;
          code = SOF_I2;
        end
        OS_SOFN2[23:16]: begin
          kind = KIND_SOF;
          code = SOF_N2;
        end
        OS_EOFN[23:16]: begin
          kind = KIND_EOF;
          code = EOF_N;
        end
        OS_EOFT[23:16]: begin
          kind = KIND_EOF;
          code = EOF_T;
        end
        OS_EOFA[23:16]: begin
          kind = KIND_EOF;
          code = EOF_A;
        end
        default: begin
          kind = KIND_OTHER;
        end
      endcase
    end else if (repeated && byte1 == EOF_B1_NEG) begin
      case (byte2)
        OS_EOFN[23:16]: begin
          kind = KIND_EOF;
          code = EOF_N;
        end
        OS_EOFT[23:16]: begin
          kind = KIND_EOF;
          code = EOF_T;
        end
        OS_EOFA[23:16]: begin
          kind = KIND_EOF;
          code = EOF_A;
        end
        default: begin
          kind = KIND_OTHER;
        end
      endcase
    end else if (repeated && byte2 == OS_EOFNI[23:16]
                 && (byte1 == EOFNI_B1_NEG || byte1 == EOFNI_B1_POS)) begin
      kind = KIND_EOF;
      code = EOF_NI;
    end
    return {code, kind};
  endfunction

  logic [5:0] class0;
  logic [5:0] class1;

  assign class0 = classify(aligned_data[31:0], aligned_ctrl[3:0]);
  assign class1 = classify(aligned_data[63:32], aligned_ctrl[7:4]);

  // A word is bad for the lock when it is neither data nor an ordered set.
  assign word_bad[0] = aligned_locked & (class0[3:0] == KIND_ERROR);
  assign word_bad[1] = aligned_locked & (class1[3:0] == KIND_ERROR);

  // OUTPUT REGISTERS
  logic [2:0] fill;                         // pipeline stages holding words since reset

  always_ff @(posedge clk) begin
    al_data <= aligned_data;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      fill <= '0;
      al_valid <= 1'b0;
      al_kind0 <= KIND_ERROR;
      al_kind1 <= KIND_ERROR;
      al_code0 <= '0;
      al_code1 <= '0;
      al_lock <= 1'b0;
    end else begin
      fill <= {fill[1:0], 1'b1};
      al_valid <= fill[2];
      al_lock <= aligned_locked;
      if (aligned_locked) begin
        al_kind0 <= class0[3:0];
        al_kind1 <= class1[3:0];
        al_code0 <= class0[5:4];
        al_code1 <= class1[5:4];
      end else begin
        al_kind0 <= KIND_ERROR;
        al_kind1 <= KIND_ERROR;
        al_code0 <= '0;
        al_code1 <= '0;
      end
    end
  end

endmodule
