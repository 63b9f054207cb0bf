// Register access to one port: ring writes, and a poller that copies every port register to the ring.
module ring_port_access (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        ring_ready,              // ring domain out of reset, in core_clk

  // WRITES FROM THE RING
  input  logic        write_start,
  input  logic [3:0]  write_offset,
  input  logic [15:0] write_data,
  output logic        write_done,

  // PORT REGISTER INTERFACE
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [3:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_ack,                 // from the port's lclk domain
  input  logic [15:0] sts_rdata,               // stable while cfg_ack is high

  // STATUS RECORDS TO THE RING
  output logic        st_req,
  output logic [3:0]  st_offset,
  output logic [31:0] st_data,                 // held while st_req is high
  input  logic        st_ack
);

  localparam int STEPS = 15;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REQ,
    ACCESS_RELEASE
  } access_state_t;

  typedef enum logic [1:0] {
    STEP_PLAIN,                                // the value is a record of its own
    STEP_LOW_FIRST,                            // low half of a counter, first read
    STEP_HIGH,                                 // high half of a counter
    STEP_LOW_SECOND                            // low half again, to see whether it wrapped
  } step_kind_t;

  access_state_t state;
  logic          ack;
  logic          access_write;
  logic          access_stale;
  logic          access_done;
  logic [15:0]   read_data;

  logic          write_pending;
  logic          write_sent;
  logic [3:0]    pending_offset;
  logic [15:0]   pending_data;

  logic [3:0]    poll_step;
  logic [3:0]    step_offset;
  step_kind_t    step_kind;
  logic [3:0]    group_start;
  logic [15:0]   low_first;
  logic [15:0]   high_half;

  logic          record_valid;
  logic          record_done;
  logic          sender_idle;

  logic          start_write;
  logic          start_poll;

  sync_bit u_ack_sync (
    .clk    (clk),
    .srst_n (srst_n),
    .d      (cfg_ack),
    .q      (ack)
  );

  // POLL SEQUENCE
  // Each counter is read low, high, low: the pair stands only if the low half did not wrap in between.
  always_comb begin
    step_offset = poll_step;
    step_kind = STEP_PLAIN;
    group_start = poll_step;
    case (poll_step)
      4'd4: begin
        step_offset = fcle_pkg::PREG_TX_FRAMES_L;
        step_kind = STEP_LOW_FIRST;
      end
      4'd5: begin
        step_offset = fcle_pkg::PREG_TX_FRAMES_H;
        step_kind = STEP_HIGH;
        group_start = 4'd4;
      end
      4'd6: begin
        step_offset = fcle_pkg::PREG_TX_FRAMES_L;
        step_kind = STEP_LOW_SECOND;
        group_start = 4'd4;
      end
      4'd7: begin
        step_offset = fcle_pkg::PREG_RX_FRAMES_L;
        step_kind = STEP_LOW_FIRST;
      end
      4'd8: begin
        step_offset = fcle_pkg::PREG_RX_FRAMES_H;
        step_kind = STEP_HIGH;
        group_start = 4'd7;
      end
      4'd9: begin
        step_offset = fcle_pkg::PREG_RX_FRAMES_L;
        step_kind = STEP_LOW_SECOND;
        group_start = 4'd7;
      end
      default: begin
        if (poll_step > 4'd9) begin
          step_offset = poll_step - 4'd2;
        end
      end
    endcase
  end

  // SCHEDULING
  // A write goes before any poll. Polling waits while a write is pending, and every value read
  // before the write finished is dropped, so the ring never sees a copy older than the write.
  assign start_write = state == ACCESS_IDLE && write_pending && !write_sent;
  assign start_poll = state == ACCESS_IDLE && !write_pending && !record_valid && sender_idle;
  assign access_done = state == ACCESS_RELEASE && !ack;

  // cfg_write, cfg_addr and cfg_wdata have no reset. The port can still act on a request that a
  // core reset withdrew, and must then read that request's own values.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= ACCESS_IDLE;
      cfg_req <= 1'b0;
      access_write <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (start_write) begin
            cfg_req <= 1'b1;
            cfg_write <= 1'b1;
            cfg_addr <= pending_offset;
            cfg_wdata <= pending_data;
            access_write <= 1'b1;
            state <= ACCESS_REQ;
          end else if (start_poll) begin
            cfg_req <= 1'b1;
            cfg_write <= 1'b0;
            cfg_addr <= step_offset;
            access_write <= 1'b0;
            state <= ACCESS_REQ;
          end
        end
        ACCESS_REQ: begin
          if (ack) begin
            cfg_req <= 1'b0;
            state <= ACCESS_RELEASE;
          end
        end
        ACCESS_RELEASE: begin
          if (!ack) begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          cfg_req <= 1'b0;
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS_REQ && ack) begin
      read_data <= sts_rdata;
    end
  end

  // WRITES
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_pending <= 1'b0;
      write_sent <= 1'b0;
      write_done <= 1'b0;
      access_stale <= 1'b0;
      pending_offset <= '0;
      pending_data <= '0;
    end else begin
      write_done <= 1'b0;
      if (write_start) begin
        write_pending <= 1'b1;
        write_sent <= 1'b0;
        access_stale <= 1'b1;
        pending_offset <= write_offset;
        pending_data <= write_data;
      end else if (start_write) begin
        write_sent <= 1'b1;
      end else if (write_pending && write_sent && state == ACCESS_IDLE && sender_idle && !write_done) begin
        write_pending <= 1'b0;
        write_sent <= 1'b0;
        write_done <= 1'b1;
      end
      if (start_poll) begin
        access_stale <= 1'b0;
      end
    end
  end

  // POLL RESULTS
  // The record register drives the channel, so it changes only while the sender is idle. A write
  // drops a record not yet sent, and one already on its way is dropped by the ring node.
  // A core reset withdraws st_req at once, but the ring node can still act on the request for two
  // ring_clk cycles, so st_offset and st_data keep their value through the reset. The next record
  // comes after the reset has ended, at least 40 ns later.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      poll_step <= '0;
      record_valid <= 1'b0;
      low_first <= '0;
      high_half <= '0;
    end else begin
      if (record_done) begin
        record_valid <= 1'b0;
      end
      if (write_start) begin
        if (sender_idle) begin
          record_valid <= 1'b0;
        end
        poll_step <= group_start;
      end else if (access_done && !access_write) begin
        if (access_stale) begin
          poll_step <= group_start;
        end else begin
          if (poll_step == 4'(STEPS - 1)) begin
            poll_step <= '0;
          end else begin
            poll_step <= poll_step + 1'b1;
          end
          case (step_kind)
            STEP_LOW_FIRST: begin
              low_first <= read_data;
            end
            STEP_HIGH: begin
              high_half <= read_data;
            end
            STEP_LOW_SECOND: begin
              if (read_data >= low_first) begin
                record_valid <= 1'b1;
                st_offset <= step_offset;
                st_data <= {high_half, low_first};
              end
            end
            default: begin
              record_valid <= 1'b1;
              st_offset <= step_offset;
              st_data <= {16'h0000, read_data};
            end
          endcase
        end
      end
    end
  end

  ring_status_send u_send (
    .clk          (clk),
    .srst_n       (srst_n),
    .ring_ready   (ring_ready),
    .record_valid (record_valid),
    .record_done  (record_done),
    .idle         (sender_idle),
    .st_req       (st_req),
    .st_ack       (st_ack)
  );

endmodule
