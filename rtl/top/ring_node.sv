// Register ring node: answers reads from its register copies and queues writes for the core domain.
module ring_node (
  input  logic             clk,
  input  logic             srst_n,

  // RING
  input  logic [15:0]      ring_in_data,
  input  logic             ring_in_start,
  output logic [15:0]      ring_out_data,
  output logic             ring_out_start,

  // CORE DOMAIN
  input  logic             core_srst_n,      // from core_clk

  // WRITES TO THE CORE DOMAIN, four-phase, one channel for each port
  output logic [3:0]       wr_req,
  output logic [3:0][3:0]  wr_addr,          // register offset
  output logic [3:0][15:0] wr_data,
  input  logic [3:0]       wr_ack,

  // STATUS FROM THE CORE DOMAIN, channels 0 to 3 for the ports and 4 for the top
  input  logic [4:0]       st_req,
  input  logic [4:0][3:0]  st_offset,
  input  logic [4:0][31:0] st_data,
  output logic [4:0]       st_ack
);

  localparam int QUEUE_DEPTH = 4;              // writes waiting for each port
  localparam int HOLD_OFF = 2;                 // cycles after the synchronized reset in which headers pass as operation 0
  localparam int PORT_REGS = 13;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_WAIT,
    SEND_RELEASE
  } send_state_t;

  typedef enum logic {
    RECEIVE_IDLE,
    RECEIVE_ACK
  } receive_state_t;

  // HEADER FIELDS
  logic [1:0]  in_op;
  logic [5:0]  in_hops;
  logic [7:0]  in_addr;
  logic        in_port_reg;
  logic [1:0]  in_port;
  logic [3:0]  in_offset;
  logic        in_queued;
  logic        in_passes;                      // a read or write for a later node
  logic        in_read;
  logic        in_write;                       // a write this node takes

  logic [1:0]  hold_count;
  logic        holding;
  logic        core_ready;

  // PACKET IN PROGRESS
  logic        read_pending;
  logic        write_pending;
  logic        write_queued;
  logic [7:0]  pending_addr;
  logic        pending_port_reg;
  logic [1:0]  pending_port;
  logic [3:0]  pending_offset;
  logic        ring_write;
  logic [15:0] read_value;

  // REGISTER COPIES
  logic [7:0]  pool_copy;
  logic [15:0] discards_copy [4];
  logic [15:0] port_copy [4][PORT_REGS];
  logic [15:0] tx_frames_high [4];             // high half sampled by the last low-half read
  logic [15:0] rx_frames_high [4];

  // WRITE QUEUES
  logic        queue_login [4][QUEUE_DEPTH];   // LOGIN, else CTRL
  logic [7:0]  queue_data [4][QUEUE_DEPTH];    // the ports keep bits 7:0 of both
  logic [1:0]  queue_head [4];
  logic [1:0]  queue_tail [4];
  logic [2:0]  queue_count [4];
  logic [3:0]  queue_full;
  logic [3:0]  queue_push;
  logic [3:0]  queue_pop;
  logic [3:0]  write_waiting;                  // a queued write is on its way to this port
  send_state_t send_state [4];
  logic [3:0]  ack;

  // STATUS RECEIVERS
  receive_state_t receive_state [5];
  logic [4:0]     request;
  logic [4:0]     apply;

  sync_bit u_core_ready_sync (
    .clk    (clk),
    .srst_n (srst_n),
    .d      (core_srst_n),
    .q      (core_ready)
  );

  for (genvar channel = 0; channel < 5; channel++) begin : gen_request_sync
    sync_bit u_request_sync (
      .clk    (clk),
      .srst_n (srst_n),
      .d      (st_req[channel]),
      .q      (request[channel])
    );
  end

  // HEADER DECODE
  assign in_op = ring_in_data[15:14];
  assign in_hops = ring_in_data[13:8];
  assign in_addr = ring_in_data[7:0];
  assign in_port_reg = in_addr >= 8'h10 && in_addr < 8'h50;
  assign in_port = 2'(in_addr[7:4] - 4'd1);
  assign in_offset = in_addr[3:0];
  assign in_queued = in_port_reg && (in_offset == fcle_pkg::PREG_CTRL || in_offset == fcle_pkg::PREG_LOGIN);
  assign in_passes = (in_op == fcle_pkg::RING_OP_WRITE || in_op == fcle_pkg::RING_OP_READ) && in_hops != 6'd0;
  assign in_read = in_op == fcle_pkg::RING_OP_READ && in_hops == 6'd0;
  assign in_write = in_op == fcle_pkg::RING_OP_WRITE && in_hops == 6'd0 && !(in_queued && queue_full[in_port]);

  // HOLD-OFF
  // The reset synchronizer takes the first two cycles after ring_rst_n is released and the hold-off
  // the next two, so words of the first four cycles pass on as operation 0. The ring keeps moving
  // while the node is in reset.
  assign holding = !srst_n || hold_count != 2'(HOLD_OFF);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      hold_count <= '0;
    end else if (holding) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // RING PASS
  // Every word leaves one cycle after it arrives. A read's data word is replaced by the copy,
  // and a write that finds the queue full leaves as it came, operation 1 with hop count 0.
  assign ring_write = write_pending && !ring_in_start;

  always_ff @(posedge clk) begin
    ring_out_start <= ring_in_start;
    if (ring_in_start) begin
      ring_out_data <= ring_in_data;
      if (holding) begin
        ring_out_data[15:14] <= fcle_pkg::RING_OP_NONE;
      end else if (in_passes) begin
        ring_out_data[13:8] <= in_hops - 1'b1;
      end else if (in_read || in_write) begin
        ring_out_data[15:14] <= fcle_pkg::RING_OP_DONE;
      end
    end else if (read_pending) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      write_queued <= 1'b0;
      pending_addr <= '0;
      pending_port_reg <= 1'b0;
      pending_port <= '0;
      pending_offset <= '0;
    end else begin
      read_pending <= ring_in_start && !holding && in_read;
      write_pending <= ring_in_start && !holding && in_write;
      write_queued <= ring_in_start && !holding && in_write && in_queued;
      if (ring_in_start) begin
        pending_addr <= in_addr;
        pending_port_reg <= in_port_reg;
        pending_port <= in_port;
        pending_offset <= in_offset;
      end
    end
  end

  // READ VALUE
  always_comb begin
    read_value = '0;
    if (pending_addr == fcle_pkg::TREG_ID) begin
      read_value = fcle_pkg::BLOCK_ID;
    end else if (pending_addr == fcle_pkg::TREG_POOL) begin
      read_value = {8'h00, pool_copy};
    end else if (pending_addr[7:2] == fcle_pkg::TREG_DISCARDS0[7:2]) begin
      read_value = discards_copy[pending_addr[1:0]];
    end else if (pending_port_reg) begin
      if (pending_offset == fcle_pkg::PREG_TX_FRAMES_H) begin
        read_value = tx_frames_high[pending_port];
      end else if (pending_offset == fcle_pkg::PREG_RX_FRAMES_H) begin
        read_value = rx_frames_high[pending_port];
      end else if (pending_offset < 4'(PORT_REGS)) begin
        read_value = port_copy[pending_port][pending_offset];
      end
    end
  end

  // A read of a counter's low half samples the high half of the same copy.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      for (int port = 0; port < 4; port++) begin
        tx_frames_high[port] <= '0;
        rx_frames_high[port] <= '0;
      end
    end else if (read_pending && !ring_in_start && pending_port_reg) begin
      if (pending_offset == fcle_pkg::PREG_TX_FRAMES_L) begin
        tx_frames_high[pending_port] <= port_copy[pending_port][fcle_pkg::PREG_TX_FRAMES_H];
      end
      if (pending_offset == fcle_pkg::PREG_RX_FRAMES_L) begin
        rx_frames_high[pending_port] <= port_copy[pending_port][fcle_pkg::PREG_RX_FRAMES_H];
      end
    end
  end

  // WRITE QUEUES
  // Each port has its own queue and handshake, so a port whose lclk domain is held in reset delays
  // only its own writes.
  for (genvar port = 0; port < 4; port++) begin : gen_write
    sync_bit u_ack_sync (
      .clk    (clk),
      .srst_n (srst_n),
      .d      (wr_ack[port]),
      .q      (ack[port])
    );

    assign queue_full[port] = queue_count[port] == 3'(QUEUE_DEPTH);
    assign queue_push[port] = ring_write && write_queued && pending_port == 2'(port);
    assign queue_pop[port] = send_state[port] == SEND_WAIT && ack[port] && core_ready;
    assign write_waiting[port] = queue_count[port] != 3'd0;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        queue_head[port] <= '0;
        queue_tail[port] <= '0;
        queue_count[port] <= '0;
      end else begin
        if (queue_push[port]) begin
          queue_tail[port] <= queue_tail[port] + 1'b1;
        end
        if (queue_pop[port]) begin
          queue_head[port] <= queue_head[port] + 1'b1;
        end
        if (queue_push[port] && !queue_pop[port]) begin
          queue_count[port] <= queue_count[port] + 1'b1;
        end else if (queue_pop[port] && !queue_push[port]) begin
          queue_count[port] <= queue_count[port] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push[port]) begin
        queue_login[port][queue_tail[port]] <= pending_offset == fcle_pkg::PREG_LOGIN;
        queue_data[port][queue_tail[port]] <= ring_in_data[7:0];
      end
    end

    // HANDSHAKE
    // The head leaves the queue only when the core domain has acknowledged it. While the core
    // domain is in reset the request is withdrawn and the head is sent again afterwards.
    // wr_addr and wr_data have no reset, so a request that a ring reset withdraws keeps its values
    // for as long as the core side can still see it.
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        send_state[port] <= SEND_IDLE;
        wr_req[port] <= 1'b0;
      end else begin
        case (send_state[port])
          SEND_IDLE: begin
            if (queue_count[port] != 3'd0 && core_ready && !ack[port]) begin
              wr_req[port] <= 1'b1;
              wr_addr[port] <= queue_login[port][queue_head[port]] ? fcle_pkg::PREG_LOGIN : fcle_pkg::PREG_CTRL;
              wr_data[port] <= {8'h00, queue_data[port][queue_head[port]]};
              send_state[port] <= SEND_WAIT;
            end
          end
          SEND_WAIT: begin
            if (!core_ready || ack[port]) begin
              wr_req[port] <= 1'b0;
              send_state[port] <= SEND_RELEASE;
            end
          end
          SEND_RELEASE: begin
            if (!ack[port]) begin
              send_state[port] <= SEND_IDLE;
            end
          end
          default: begin
            wr_req[port] <= 1'b0;
            send_state[port] <= SEND_IDLE;
          end
        endcase
      end
    end
  end

  // STATUS RECEIVERS
  // A record for a port is dropped while a write to that port is queued or arriving, because the
  // record may have been read before the write reached the port.
  for (genvar channel = 0; channel < 5; channel++) begin : gen_receive
    if (channel < 4) begin : gen_port
      assign apply[channel] = receive_state[channel] == RECEIVE_IDLE && request[channel] && core_ready
                              && !write_waiting[channel] && !queue_push[channel];
    end else begin : gen_top
      assign apply[channel] = receive_state[channel] == RECEIVE_IDLE && request[channel] && core_ready;
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        receive_state[channel] <= RECEIVE_IDLE;
        st_ack[channel] <= 1'b0;
      end else begin
        case (receive_state[channel])
          RECEIVE_IDLE: begin
            if (request[channel] && core_ready) begin
              st_ack[channel] <= 1'b1;
              receive_state[channel] <= RECEIVE_ACK;
            end
          end
          default: begin
            if (!request[channel] || !core_ready) begin
              st_ack[channel] <= 1'b0;
              receive_state[channel] <= RECEIVE_IDLE;
            end
          end
        endcase
      end
    end
  end

  // REGISTER COPIES
  // Ring writes take effect in the copy at once. CTRL bit 3 always reads 0.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pool_copy <= 8'h3F;
      for (int port = 0; port < 4; port++) begin
        discards_copy[port] <= '0;
        for (int offset = 0; offset < PORT_REGS; offset++) begin
          port_copy[port][offset] <= (offset == int'(fcle_pkg::PREG_LOGIN)) ? 16'h0003 : 16'h0000;
        end
      end
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (apply[port]) begin
          case (st_offset[port])
            fcle_pkg::PREG_CTRL: begin
              port_copy[port][st_offset[port]] <= st_data[port][15:0] & 16'h00F7;
            end
            fcle_pkg::PREG_LOGIN: begin
              port_copy[port][st_offset[port]] <= st_data[port][15:0] & 16'h00FF;
            end
            fcle_pkg::PREG_TX_FRAMES_L,
            fcle_pkg::PREG_RX_FRAMES_L: begin
              port_copy[port][st_offset[port]] <= st_data[port][15:0];
              port_copy[port][st_offset[port] + 4'd1] <= st_data[port][31:16];
            end
            default: begin
              if (st_offset[port] < 4'(PORT_REGS)) begin
                port_copy[port][st_offset[port]] <= st_data[port][15:0];
              end
            end
          endcase
        end
      end
      if (apply[4]) begin
        if (st_offset[4] == fcle_pkg::TREG_POOL[3:0]) begin
          pool_copy <= st_data[4][7:0];
        end else if (st_offset[4][3:2] == fcle_pkg::TREG_DISCARDS0[3:2]) begin
          discards_copy[st_offset[4][1:0]] <= st_data[4][15:0];
        end
      end
      if (ring_write && pending_port_reg) begin
        if (pending_offset == fcle_pkg::PREG_CTRL) begin
          port_copy[pending_port][pending_offset] <= ring_in_data & 16'h00F7;
        end else if (pending_offset == fcle_pkg::PREG_LOGIN) begin
          port_copy[pending_port][pending_offset] <= ring_in_data & 16'h00FF;
        end
      end
    end
  end

endmodule
