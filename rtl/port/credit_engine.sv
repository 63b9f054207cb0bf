// Transmit credit count and BB_SC credit recovery of one link.
module credit_engine (
  input  logic        clk,                  // lclk
  input  logic        srst_n,

  // CONFIGURATION AND LINK STATE
  input  logic [7:0]  login_credit,
  input  logic [3:0]  bb_sc_n,              // 0 turns recovery off
  input  logic        link_active,
  input  logic        clear,                // link reset entry

  // TRANSMIT
  input  logic        frame_start,          // SOF sent in this cycle
  input  logic        rrdy_sent,
  input  logic        recovery_rrdy_sent,   // the R_RDY sent in this cycle was a recovery one
  input  logic        bbscs_sent,
  input  logic        bbscr_sent,
  output logic        credit_ok,            // a frame may start in this cycle
  output logic        bbscs_req,
  output logic        bbscr_req,
  output logic        recovery_rrdy_req,

  // RECEIVED PRIMITIVES
  input  logic [1:0]  rx_rrdy_count,        // 0 to 2 R_RDYs in this cycle
  input  logic        rx_sof,
  input  logic        rx_bbscs,
  input  logic        rx_bbscr,
  input  logic        rx_rrdy_after,        // the R_RDY follows the BB_SCr on the line
  input  logic        rx_sof_after,         // the SOF follows the BB_SCs on the line

  // STATUS
  output logic [7:0]  bb_credit_cnt,
  output logic [7:0]  credit_available,
  output logic [15:0] recovery_owed,
  output logic        restore_valid,        // BB_SCr found lost R_RDYs
  output logic [14:0] restore_amount
);

  // MODULUS
  logic [14:0] modulus_mask;
  logic        recovery_on;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      modulus_mask <= '0;
      recovery_on <= 1'b0;
    end else begin
      modulus_mask <= 15'((16'd1 << bb_sc_n) - 16'd1);
      recovery_on <= (bb_sc_n != 4'd0);
    end
  end

  // RECEIVED EVENTS
  // An R_RDY or SOF ahead of the BB_SC of its cycle closes the interval, one after
  // it is the first of the next. Only the receive counts below take the split. The
  // credit count takes every R_RDY of the cycle alike.
  logic [1:0] rrdy_in;
  logic       sof_in;
  logic       bbscs_in;
  logic       bbscr_in;
  logic       rrdy_after;
  logic [1:0] rrdy_before;
  logic       sof_after;
  logic       sof_before;

  assign rrdy_in = link_active ? rx_rrdy_count : 2'd0;
  assign sof_in = link_active & rx_sof;
  assign bbscs_in = link_active & rx_bbscs & recovery_on;
  assign bbscr_in = link_active & rx_bbscr & recovery_on;

  assign rrdy_after = bbscr_in & rx_rrdy_after & (rrdy_in != 2'd0);
  assign rrdy_before = rrdy_in - 2'(rrdy_after);
  assign sof_after = bbscs_in & rx_sof_after & sof_in;
  assign sof_before = sof_in & !sof_after;

  // R_RDYS RECEIVED, MODULO 2^BB_SC_N
  // Both receive counts are kept negated, so the number of lost R_RDYs or frames
  // that a BB_SC reveals is the count itself and needs no second subtraction.
  // A count of one, negated, is the modulus mask.
  logic [14:0] rx_rrdy_negated;
  logic [14:0] rx_rrdy_negated_next;
  logic [14:0] lost_rrdy;
  logic        lost_rrdy_valid;

  assign rx_rrdy_negated_next = (rx_rrdy_negated - 15'(rrdy_before)) & modulus_mask;

  always_ff @(posedge clk) begin
    if (!srst_n || clear) begin
      rx_rrdy_negated <= '0;
      lost_rrdy <= '0;
      lost_rrdy_valid <= 1'b0;
    end else begin
      lost_rrdy_valid <= bbscr_in;
      lost_rrdy <= rx_rrdy_negated_next;
      if (bbscr_in) begin
        rx_rrdy_negated <= rrdy_after ? modulus_mask : 15'd0;
      end else begin
        rx_rrdy_negated <= rx_rrdy_negated_next;
      end
    end
  end

  assign restore_valid = lost_rrdy_valid;
  assign restore_amount = lost_rrdy;

  // FRAMES RECEIVED, MODULO 2^BB_SC_N
  logic [14:0] rx_frames_negated;
  logic [14:0] rx_frames_negated_next;
  logic [14:0] lost_frames;
  logic        lost_frames_valid;

  assign rx_frames_negated_next = (rx_frames_negated - 15'(sof_before)) & modulus_mask;

  always_ff @(posedge clk) begin
    if (!srst_n || clear) begin
      rx_frames_negated <= '0;
      lost_frames <= '0;
      lost_frames_valid <= 1'b0;
    end else begin
      lost_frames_valid <= bbscs_in;
      lost_frames <= rx_frames_negated_next;
      if (bbscs_in) begin
        rx_frames_negated <= sof_after ? modulus_mask : 15'd0;
      end else begin
        rx_frames_negated <= rx_frames_negated_next;
      end
    end
  end

  // RECOVERY R_RDYS OWED
  logic [15:0] owed;

  always_ff @(posedge clk) begin
    if (!srst_n || clear) begin
      owed <= '0;
    end else begin
      owed <= owed + (lost_frames_valid ? {1'b0, lost_frames} : 16'd0) - 16'(recovery_rrdy_sent);
    end
  end

  assign recovery_owed = owed;
  assign recovery_rrdy_req = (owed != 16'd0);

  // FRAMES AND R_RDYS SENT, MODULO 2^BB_SC_N
  logic [14:0] tx_frames;
  logic [14:0] tx_frames_next;
  logic [14:0] tx_rrdy;
  logic [14:0] tx_rrdy_next;
  logic        bbscs_pending;
  logic        bbscr_pending;

  assign tx_frames_next = (tx_frames + 15'd1) & modulus_mask;
  assign tx_rrdy_next = (tx_rrdy + 15'd1) & modulus_mask;

  always_ff @(posedge clk) begin
    if (!srst_n || clear) begin
      tx_frames <= '0;
      tx_rrdy <= '0;
      bbscs_pending <= 1'b0;
      bbscr_pending <= 1'b0;
    end else begin
      if (frame_start) begin
        tx_frames <= tx_frames_next;
      end
      if (rrdy_sent) begin
        tx_rrdy <= tx_rrdy_next;
      end
      bbscs_pending <= (bbscs_pending & ~bbscs_sent) | (frame_start & recovery_on & (tx_frames_next == 15'd0));
      bbscr_pending <= (bbscr_pending & ~bbscr_sent) | (rrdy_sent & recovery_on & (tx_rrdy_next == 15'd0));
    end
  end

  assign bbscs_req = bbscs_pending;
  assign bbscr_req = bbscr_pending;

  // RESTORE STAGE
  // The credit restored by a BB_SCr is applied two cycles after it arrives,
  // together with login + restore, so that the count stage below needs only
  // subtractions and comparisons in parallel, then two selections.
  logic [8:0] restore_next;
  logic [8:0] restore;
  logic [8:0] limit;                        // login + restore
  logic       login_above0;
  logic       login_above1;

  assign restore_next = !lost_rrdy_valid ? 9'd0 : (lost_rrdy > 15'd256) ? 9'd256 : lost_rrdy[8:0];

  always_ff @(posedge clk) begin
    if (!srst_n || clear) begin
      restore <= '0;
      limit <= {1'b0, login_credit};
    end else begin
      restore <= restore_next;
      limit <= restore_next + {1'b0, login_credit};
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      login_above0 <= 1'b1;
      login_above1 <= 1'b1;
    end else begin
      login_above0 <= (login_credit > 8'd0);
      login_above1 <= (login_credit > 8'd1);
    end
  end

  // BB_CREDIT_CNT
  // credit_ok is a register, so a frame start reaches it through one selection.
  // That loop (credit_ok, framer start, selection, credit_ok) is the one-cycle
  // path of the port and must not be pipelined. Entry k below stands for a drop
  // of restore + k - 1: k = rrdy_in + 1 without a start, k = rrdy_in with one.
  logic [7:0]         count;
  logic               ok;
  logic signed [10:0] difference [4];       // count - restore - (k - 1)
  logic               below_limit [4];      // count - (k - 1) < login + restore
  logic               clamped;
  logic [7:0]         count_if_start;
  logic [7:0]         count_if_idle;
  logic               ok_if_start;
  logic               ok_if_idle;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      difference[k] = $signed({3'b000, count}) - $signed({2'b00, restore}) - $signed(11'(k - 1));
      below_limit[k] = ($signed({3'b000, count}) - $signed(11'(k - 1))) < $signed({2'b00, limit});
    end
  end

  assign clamped = difference[rrdy_in + 2'd1][10];
  assign count_if_idle = clamped ? 8'd0 : difference[rrdy_in + 2'd1][7:0];
  assign count_if_start = clamped ? 8'd1 : difference[rrdy_in][7:0];
  assign ok_if_idle = clamped ? login_above0 : below_limit[rrdy_in + 2'd1];
  assign ok_if_start = clamped ? login_above1 : below_limit[rrdy_in];

  always_ff @(posedge clk) begin
    if (!srst_n || clear) begin
      count <= '0;
      ok <= (login_credit != 8'd0);
    end else begin
      count <= frame_start ? count_if_start : count_if_idle;
      ok <= frame_start ? ok_if_start : ok_if_idle;
    end
  end

  assign credit_ok = ok;
  assign bb_credit_cnt = count;
  assign credit_available = (login_credit > count) ? (login_credit - count) : 8'd0;

  // CHECKS
  // A start without credit would overrun the peer. The check waits for the
  // first reset, because a random start can show srst_n released before it.
  // The flag is two-state and starts at 0 even then. Only the check reads it,
  // so synthesis removes it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!frame_start || ok);
    end
  end

endmodule
