// Transmit framer: frames from the transmit FIFO, CRC, primitives and fill words onto the PCS bus.
module tx_framer
  import fcle_pkg::*;
(
  input  logic        clk,                  // lclk
  input  logic        srst_n,

  // TRANSMIT FIFO, READ SIDE
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [63:0] fifo_data,
  input  logic        fifo_sof,
  input  logic        fifo_eof,
  input  logic        fifo_half,
  input  logic [1:0]  fifo_code,

  // LINK CONTROL
  input  logic        link_active,
  input  logic [1:0]  send_code,            // OLS, LR, LRR or IDLE while not active
  input  logic        fill_arb,             // ARB(ff) instead of IDLE between frames

  // CREDIT
  input  logic        credit_ok,
  input  logic        rrdy_req,
  input  logic        bbscs_req,
  input  logic        bbscr_req,
  output logic        frame_start,
  output logic        rrdy_sent,
  output logic        bbscs_sent,
  output logic        bbscr_sent,

  // PCS
  output logic [63:0] tx_data,
  output logic [7:0]  tx_ctrl
);

  // HEAD BUFFER
  // Two beats ahead of the framer, so the FIFO read never waits on the credit decision.
  localparam int BEAT_BITS = 69;

  logic [BEAT_BITS-1:0] entry0;
  logic [BEAT_BITS-1:0] entry1;
  logic [1:0]           entry_count;
  logic [BEAT_BITS-1:0] fifo_beat;
  logic                 push;
  logic                 pop;

  assign fifo_beat = {fifo_code, fifo_half, fifo_eof, fifo_sof, fifo_data};
  assign fifo_ready = (entry_count != 2'd2);
  assign push = fifo_valid & fifo_ready;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      entry_count <= '0;
    end else begin
      entry_count <= entry_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry0 <= (entry_count == 2'd2) ? entry1 : fifo_beat;
    end else if (entry_count == 2'd0) begin
      entry0 <= fifo_beat;
    end
    if (entry_count != 2'd2 || pop) begin
      entry1 <= fifo_beat;
    end
  end

  logic        head_valid;
  logic [31:0] head_word0;
  logic [31:0] head_word1;
  logic        head_sof;
  logic        head_eof;
  logic        head_half;
  logic [1:0]  head_code;

  assign head_valid = (entry_count != 2'd0);
  assign head_word0 = entry0[31:0];
  assign head_word1 = entry0[63:32];
  assign head_sof = entry0[64];
  assign head_eof = entry0[65];
  assign head_half = entry0[66];
  assign head_code = entry0[68:67];

  // FRAME STATE
  typedef enum logic [2:0] {
    GAP,                                    // between frames
    BODY,                                   // one data word held, next beat needed
    TAIL_FULL,                              // last data word held, then the CRC
    TAIL_HALF,                              // the CRC and the EOF
    END_OF_FRAME                            // the EOF in word 0
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;
  logic [31:0]  hold;                       // word 1 of the last beat taken
  logic [31:0]  crc;
  logic [1:0]   eof_code;

  // CRC
  logic [31:0] crc_pair;
  logic [31:0] crc_single;
  logic        first_word;

  assign first_word = (state == GAP);

  crc32_d64 u_crc_pair (
    .crc_in   (crc),
    .data     ({head_word0, hold}),
    .one_word (1'b0),
    .crc_out  (crc_pair)
  );

  crc32_d64 u_crc_single (
    .crc_in   (first_word ? 32'hFFFF_FFFF : crc),
    .data     ({32'd0, first_word ? head_word0 : hold}),
    .one_word (1'b1),
    .crc_out  (crc_single)
  );

  // WORD CHOICE
  logic        start;
  logic        cut;
  logic        slot_open;
  logic [31:0] fill_word;
  logic [31:0] slot_word;
  logic [31:0] link_word;
  logic [31:0] sof_word;
  logic [31:0] eof_word;
  logic [31:0] word0;
  logic [31:0] word1;
  logic        control0;
  logic        control1;

  always_comb begin
    case (send_code)
      2'd0: link_word = OS_OLS;
      2'd1: link_word = OS_LR;
      2'd2: link_word = OS_LRR;
      default: link_word = OS_IDLE;
    endcase
  end

  assign fill_word = !link_active ? link_word : fill_arb ? OS_ARB_FF : OS_IDLE;

  // BB_SCr goes ahead of the next R_RDY, because the peer counts R_RDYs up to it.
  always_comb begin
    if (!link_active) begin
      slot_word = link_word;
    end else if (bbscr_req) begin
      slot_word = OS_BB_SCR;
    end else if (rrdy_req) begin
      slot_word = OS_R_RDY;
    end else if (bbscs_req) begin
      slot_word = OS_BB_SCS;
    end else begin
      slot_word = fill_word;
    end
  end

  always_comb begin
    case (head_code)
      SOF_I3: sof_word = OS_SOFI3;
      SOF_N3: sof_word = OS_SOFN3;
      SOF_I2: sof_word = OS_SOFI2;
      default: sof_word = OS_SOFN2;
    endcase
  end

  always_comb begin
    if (!link_active) begin
      eof_word = OS_EOFA;
    end else begin
      case (eof_code)
        EOF_N: eof_word = OS_EOFN;
        EOF_T: eof_word = OS_EOFT;
        EOF_NI: eof_word = OS_EOFNI;
        default: eof_word = OS_EOFA;
      endcase
    end
  end

  // FIRST FRAME HOLD-OFF
  // After every entry to the active state the first SOF waits for HOLD_CYCLES
  // cycles of fill. A peer still in LRR_RX goes active only on two fill words in
  // a row and drops a frame that comes sooner. After a long LR or LRR run its
  // elastic store can delete every second fill word, so twelve words leave it
  // the five that it needs in the worst case, with one to spare.
  localparam logic [2:0] HOLD_CYCLES = 3'd6;

  logic [2:0] active_cycles;
  logic       hold_done;

  assign hold_done = (active_cycles == HOLD_CYCLES);

  always_ff @(posedge clk) begin
    if (!srst_n || !link_active) begin
      active_cycles <= '0;
    end else if (!hold_done) begin
      active_cycles <= active_cycles + 3'd1;
    end
  end

  // FILL RUN
  // A frame starts only after three fill words in a row, and only when no
  // primitive waits, so R_RDY and BB_SC lengthen the gap. Three in a row leave
  // two in one cycle of any receiver's word pairing, where its elastic store can
  // delete or insert one.
  localparam logic [1:0] GAP_FILL_WORDS = 2'd3;

  logic [1:0] fill_run;                     // fill words at the end of the last cycle, at most three
  logic [1:0] fill_run_next;
  logic       slot_fill;
  logic       fill0;
  logic       fill1;

  assign slot_fill = link_active & !bbscr_req & !rrdy_req & !bbscs_req;

  always_comb begin
    if (!fill1) begin
      fill_run_next = 2'd0;
    end else if (!fill0) begin
      fill_run_next = 2'd1;
    end else if (fill_run == 2'd0) begin
      fill_run_next = 2'd2;
    end else begin
      fill_run_next = GAP_FILL_WORDS;
    end
  end

  assign start = (state == GAP) & link_active & hold_done & (fill_run == GAP_FILL_WORDS) & head_valid & head_sof & credit_ok & !rrdy_req & !bbscs_req & !bbscr_req;

  // A frame is cut with EOFa when the link leaves the active state, when the FIFO
  // runs dry, or when a new frame begins before this one ended.
  assign cut = (state == BODY) & (!link_active | !head_valid | head_sof);

  always_comb begin
    state_next = state;
    pop = 1'b0;
    slot_open = 1'b0;
    word0 = fill_word;
    word1 = fill_word;
    control0 = 1'b1;
    control1 = 1'b1;
    fill0 = 1'b0;
    fill1 = 1'b0;
    case (state)
      GAP: begin
        if (start) begin
          word0 = sof_word;
          word1 = head_word0;
          control1 = 1'b0;
          pop = 1'b1;
          state_next = !head_eof ? BODY : head_half ? TAIL_HALF : TAIL_FULL;
        end else begin
          word0 = slot_word;
          slot_open = 1'b1;
          fill0 = slot_fill;
          fill1 = link_active;
          // Beats without SOF are what is left of a cut frame.
          pop = head_valid & !head_sof;
        end
      end
      BODY: begin
        word0 = hold;
        control0 = 1'b0;
        if (cut) begin
          word1 = OS_EOFA;
          state_next = GAP;
        end else begin
          word1 = head_word0;
          control1 = 1'b0;
          pop = 1'b1;
          state_next = !head_eof ? BODY : head_half ? TAIL_HALF : TAIL_FULL;
        end
      end
      TAIL_FULL: begin
        word0 = hold;
        control0 = 1'b0;
        if (!link_active) begin
          word1 = OS_EOFA;
          state_next = GAP;
        end else begin
          word1 = ~crc_single;
          control1 = 1'b0;
          state_next = END_OF_FRAME;
        end
      end
      TAIL_HALF: begin
        word0 = ~crc;
        control0 = 1'b0;
        word1 = eof_word;
        state_next = GAP;
      end
      default: begin
        word0 = eof_word;
        word1 = slot_word;
        slot_open = 1'b1;
        fill1 = slot_fill;
        state_next = GAP;
      end
    endcase
  end

  assign frame_start = start;
  assign rrdy_sent = slot_open & link_active & !bbscr_req & rrdy_req;
  assign bbscs_sent = slot_open & link_active & !bbscr_req & !rrdy_req & bbscs_req;
  assign bbscr_sent = slot_open & link_active & bbscr_req;

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= GAP;
      fill_run <= '0;
    end else begin
      state <= state_next;
      fill_run <= fill_run_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      hold <= head_word1;
      eof_code <= head_code;
    end
    if (start) begin
      crc <= crc_single;
    end else if (state == BODY) begin
      crc <= crc_pair;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tx_data <= {OS_OLS, OS_OLS};
      tx_ctrl <= 8'h11;
    end else begin
      tx_data <= {word1, word0};
      tx_ctrl <= {3'b000, control1, 3'b000, control0};
    end
  end

endmodule
