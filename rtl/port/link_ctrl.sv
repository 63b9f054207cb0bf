// Link reset protocol, core flush handshake and R_RDY return of one port.
module link_ctrl
  import fcle_pkg::*;
(
  input  logic        clk,                  // lclk
  input  logic        srst_n,

  // CONFIGURATION
  input  logic        enable,
  input  logic        reset_request,        // software link reset, one-cycle pulse

  // OTHER DOMAINS OUT OF RESET, AS SEEN IN LCLK
  input  logic        rx_ok,
  input  logic        core_ok,

  // RECEIVED ORDERED SETS
  input  logic        rx_lr,
  input  logic        rx_lrr,
  input  logic        rx_idle,
  input  logic        rx_nos_ols,

  // RECEIVE PATH DRAINED
  input  logic        rx_frame_idle,        // no frame word left in the CRC checker
  input  logic        rx_fifo_empty,        // receive FIFO empty as its write side sees it

  // CORE SIDE (core_clk)
  output logic        flush_req,
  input  logic        flush_ack,
  input  logic [5:0]  rdy_count,            // Gray

  // FRAMER AND CREDIT ENGINE
  output logic        link_active,
  output logic [1:0]  send_code,            // ordered set to send while not active
  output logic        credit_clear,
  output logic        rrdy_req,
  input  logic        rrdy_sent,
  input  logic        recovery_rrdy_req,
  output logic        recovery_rrdy_sent,

  // STATUS
  output logic [2:0]  link_state,
  output logic [5:0]  rrdy_owed,
  output logic        link_reset_done
);

  localparam logic [1:0] SEND_OLS  = 2'd0;
  localparam logic [1:0] SEND_LR   = 2'd1;
  localparam logic [1:0] SEND_LRR  = 2'd2;
  localparam logic [1:0] SEND_IDLE = 2'd3;

  // CORE SIGNALS INTO LCLK
  logic       ack_seen;
  logic [5:0] rdy_gray;
  logic [5:0] rdy_binary;
  logic [5:0] rdy_target;

  sync_bit u_ack_sync (
    .clk    (clk),
    .srst_n (srst_n),
    .d      (flush_ack),
    .q      (ack_seen)
  );

  sync_bus #(
    .WIDTH (6)
  ) u_rdy_sync (
    .clk    (clk),
    .srst_n (srst_n),
    .d      (rdy_count),
    .q      (rdy_gray)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rdy_binary[i] = ^(rdy_gray >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rdy_target <= '0;
    end else begin
      rdy_target <= rdy_binary;
    end
  end

  // FLUSH HANDSHAKE
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_REQUEST,
    FLUSH_RELEASE
  } flush_state_t;

  flush_state_t flush_state;
  logic         flush_start;
  logic         flush_again;                // a new flush was asked for before the last one ended
  logic         flushed;
  logic         in_link_reset;
  logic         core_lost;

  logic [2:0]   state;
  logic [2:0]   state_next;

  assign in_link_reset = (state == LINK_LR_TX) | (state == LINK_LR_RX) | (state == LINK_LRR_RX);
  assign core_lost = !core_ok & in_link_reset;
  assign flushed = (flush_state == FLUSH_IDLE) & !flush_again & core_ok;

  // A core reset during a link reset voids any flush already done, because
  // rdy_count restarts at zero, so the flush is run again. A request waits for
  // flush_ack to be low, which it may not be after an lclk reset cut the last
  // handshake short. It also waits until the frame closed by the link reset has
  // left the CRC checker and the FIFO, because a beat that reached the core
  // after its flush would be taken for a new frame.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_req <= 1'b0;
      flush_again <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start || core_lost) begin
            flush_again <= 1'b1;
          end
          if (flush_again && !ack_seen && rx_frame_idle && rx_fifo_empty) begin
            flush_state <= FLUSH_REQUEST;
            flush_req <= 1'b1;
            flush_again <= 1'b0;
          end
        end
        FLUSH_REQUEST: begin
          if (ack_seen && core_ok) begin
            flush_state <= FLUSH_RELEASE;
            flush_req <= 1'b0;
          end
        end
        default: begin
          if (flush_start || core_lost) begin
            flush_again <= 1'b1;
          end
          if (!ack_seen) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // R_RDY RETURN
  // R_RDYs owed to the peer are rdy_count less those sent, modulo 64. Recovery
  // R_RDYs are sent once this count is zero.
  logic [5:0] rrdy_sent_count;
  logic [5:0] owed;
  logic       owed_nonzero;
  logic       pool_rrdy_sent;

  assign owed_nonzero = (owed != 6'd0);
  assign pool_rrdy_sent = rrdy_sent & owed_nonzero;
  assign recovery_rrdy_sent = rrdy_sent & !owed_nonzero;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rrdy_sent_count <= '0;
      owed <= '0;
    end else if (flush_state != FLUSH_IDLE) begin
      rrdy_sent_count <= rdy_target;
      owed <= '0;
    end else begin
      rrdy_sent_count <= rrdy_sent_count + 6'(pool_rrdy_sent);
      owed <= rdy_target - rrdy_sent_count - 6'(pool_rrdy_sent);
    end
  end

  assign rrdy_req = link_active & ((owed_nonzero & core_ok) | recovery_rrdy_req);
  assign rrdy_owed = owed;

  // LINK RESET STATE MACHINE
  // A run of LR or LRR that was already arriving when the port entered its state
  // may belong to an older exchange, so LR and LRR move the exchange on only as a
  // new run, behind another recognized run since the entry. Every run that starts
  // after ACTIVE or OFFLINE is new. A single false word breaks no run.
  // An older exchange's run ends within a round trip of the line, so in LR_TX
  // every run counts as new once the state has lasted 4,096 cycles. Two ends
  // that each hold the other's run for old therefore can't wait for good.
  logic trigger;
  logic lrr_sent;
  logic lr_gap;                             // another run seen since the state's entry
  logic lrr_gap;
  logic idle_state;
  logic new_lr;
  logic new_lrr;

  logic [11:0] lr_tx_cycles;
  logic        lr_tx_long;                  // LR_TX has lasted 4,096 cycles

  assign lr_tx_long = &lr_tx_cycles;

  assign trigger = reset_request | rx_nos_ols | !rx_ok | !core_ok;
  assign idle_state = (state == LINK_ACTIVE) | (state == LINK_OFFLINE);
  assign new_lr = rx_lr & lr_gap;
  assign new_lrr = rx_lrr & lrr_gap;

  always_comb begin
    state_next = state;
    flush_start = 1'b0;
    if (!enable) begin
      state_next = LINK_OFFLINE;
    end else begin
      case (state)
        LINK_OFFLINE: begin
          state_next = LINK_LR_TX;
          flush_start = 1'b1;
        end
        LINK_LR_TX: begin
          if (new_lr) begin
            state_next = LINK_LR_RX;
          end else if (new_lrr && flushed) begin
            state_next = LINK_LRR_RX;
          end
        end
        LINK_LR_RX: begin
          // A new LR: the peer has started over.
          if (new_lr) begin
            state_next = LINK_LR_TX;
          end else if (rx_lrr && lrr_sent) begin
            state_next = LINK_LRR_RX;
          end else if (rx_idle && lrr_sent && flushed) begin
            state_next = LINK_ACTIVE;
          end
        end
        LINK_LRR_RX: begin
          // Once IDLE has gone out the peer may be active, so a core reset starts the
          // exchange over as the initiator.
          if (new_lr || (!core_ok && send_code == SEND_IDLE)) begin
            state_next = LINK_LR_TX;
          end else if (rx_idle && flushed) begin
            state_next = LINK_ACTIVE;
          end
        end
        LINK_ACTIVE: begin
          if (rx_lr || rx_lrr) begin
            state_next = LINK_LR_RX;
            flush_start = 1'b1;
          end else if (trigger) begin
            state_next = LINK_LR_TX;
            flush_start = 1'b1;
          end
        end
        default: begin
          state_next = LINK_OFFLINE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= LINK_OFFLINE;
      link_active <= 1'b0;
      send_code <= SEND_OLS;
      credit_clear <= 1'b0;
      link_reset_done <= 1'b0;
      lrr_sent <= 1'b0;
      lr_gap <= 1'b0;
      lrr_gap <= 1'b0;
    end else begin
      state <= state_next;
      link_active <= (state_next == LINK_ACTIVE);
      credit_clear <= flush_start;
      link_reset_done <= (state_next == LINK_ACTIVE) & (state != LINK_ACTIVE);
      case (state_next)
        LINK_LR_TX: send_code <= SEND_LR;
        LINK_LR_RX: send_code <= SEND_LRR;
        LINK_LRR_RX: send_code <= flushed ? SEND_IDLE : SEND_LRR;
        LINK_ACTIVE: send_code <= SEND_IDLE;
        default: send_code <= SEND_OLS;
      endcase
      lrr_sent <= (state_next == LINK_LR_RX) & (state == LINK_LR_RX);
      lr_gap <= ((lr_gap | lr_tx_long) & (state_next == state)) | rx_lrr | rx_idle | (idle_state & !rx_lr);
      lrr_gap <= ((lrr_gap | lr_tx_long) & (state_next == state)) | rx_lr | rx_idle | (idle_state & !rx_lrr);
    end
  end

  // LR_TX TIME
  always_ff @(posedge clk) begin
    if (!srst_n || state != LINK_LR_TX || state_next != LINK_LR_TX) begin
      lr_tx_cycles <= '0;
    end else if (!lr_tx_long) begin
      lr_tx_cycles <= lr_tx_cycles + 12'd1;
    end
  end

  // STATUS
  assign link_state = (flush_state != FLUSH_IDLE || flush_again) ? LINK_FLUSH : state;

endmodule
