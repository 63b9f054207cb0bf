// Sender of status records from the core domain to the ring domain by four-phase handshake.
module ring_status_send (
  input  logic clk,
  input  logic srst_n,
  input  logic ring_ready,                     // ring domain out of reset, in core_clk

  input  logic record_valid,                   // the record is held until record_done
  output logic record_done,
  output logic idle,

  output logic st_req,
  input  logic st_ack                          // from ring_clk
);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_WAIT,
    SEND_RELEASE
  } send_state_t;

  send_state_t state;
  logic        ack;
  logic        acked;

  sync_bit u_ack_sync (
    .clk    (clk),
    .srst_n (srst_n),
    .d      (st_ack),
    .q      (ack)
  );

  // A record that meets a ring reset before its ack is sent again.
  assign idle = state == SEND_IDLE;
  assign record_done = state == SEND_RELEASE && !ack && acked;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= SEND_IDLE;
      st_req <= 1'b0;
      acked <= 1'b0;
    end else begin
      case (state)
        SEND_IDLE: begin
          if (record_valid && ring_ready && !ack) begin
            st_req <= 1'b1;
            state <= SEND_WAIT;
          end
        end
        SEND_WAIT: begin
          if (ack || !ring_ready) begin
            st_req <= 1'b0;
            acked <= ack;
            state <= SEND_RELEASE;
          end
        end
        SEND_RELEASE: begin
          if (!ack) begin
            state <= SEND_IDLE;
          end
        end
        default: begin
          st_req <= 1'b0;
          state <= SEND_IDLE;
        end
      endcase
    end
  end

endmodule
