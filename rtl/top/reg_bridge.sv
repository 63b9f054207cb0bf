// Core side of the register ring: carries ring writes to their registers and status back to the ring.
module reg_bridge (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             ring_srst_n,      // from ring_clk

  // WRITES FROM THE RING, four-phase, one channel for each port
  input  logic [3:0]       wr_req,
  input  logic [3:0][3:0]  wr_addr,          // register offset, held while wr_req is high
  input  logic [3:0][15:0] wr_data,
  output logic [3:0]       wr_ack,

  // STATUS TO THE RING, channels 0 to 3 for the ports and 4 for the top
  output logic [4:0]       st_req,
  output logic [4:0][3:0]  st_offset,
  output logic [4:0][31:0] st_data,
  input  logic [4:0]       st_ack,

  // PORT REGISTER INTERFACES
  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_write,
  output logic [3:0][3:0]  cfg_addr,
  output logic [3:0][15:0] cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][15:0] sts_rdata,

  // TOP STATUS
  input  logic [3:0]       free_slots,
  input  logic [3:0]       free_reserve,
  input  logic [3:0][15:0] discards
);

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_BUSY,
    WRITE_ACK
  } write_state_t;

  logic         ring_ready;
  logic [3:0]   request;
  write_state_t state [4];
  logic [3:0]   aborted;
  logic [3:0]   write_start;
  logic [3:0]   write_done;

  logic [2:0]   top_step;
  logic         top_valid;
  logic         top_done;
  logic         top_idle;

  sync_bit u_ring_ready_sync (
    .clk    (clk),
    .srst_n (srst_n),
    .d      (ring_srst_n),
    .q      (ring_ready)
  );

  // PORTS
  // The ack is raised only once the port has taken the write and no older status record is in flight.
  // A ring reset during a write lets the port access finish but sends no ack.
  for (genvar port = 0; port < 4; port++) begin : gen_port
    sync_bit u_request_sync (
      .clk    (clk),
      .srst_n (srst_n),
      .d      (wr_req[port]),
      .q      (request[port])
    );

    assign write_start[port] = state[port] == WRITE_IDLE && request[port] && ring_ready;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        state[port] <= WRITE_IDLE;
        wr_ack[port] <= 1'b0;
        aborted[port] <= 1'b0;
      end else begin
        case (state[port])
          WRITE_IDLE: begin
            if (write_start[port]) begin
              aborted[port] <= 1'b0;
              state[port] <= WRITE_BUSY;
            end
          end
          WRITE_BUSY: begin
            if (!ring_ready) begin
              aborted[port] <= 1'b1;
            end
            if (write_done[port]) begin
              if (aborted[port] || !ring_ready) begin
                state[port] <= WRITE_IDLE;
              end else begin
                wr_ack[port] <= 1'b1;
                state[port] <= WRITE_ACK;
              end
            end
          end
          WRITE_ACK: begin
            if (!request[port] || !ring_ready) begin
              wr_ack[port] <= 1'b0;
              state[port] <= WRITE_IDLE;
            end
          end
          default: begin
            wr_ack[port] <= 1'b0;
            state[port] <= WRITE_IDLE;
          end
        endcase
      end
    end

    ring_port_access u_access (
      .clk          (clk),
      .srst_n       (srst_n),
      .ring_ready   (ring_ready),
      .write_start  (write_start[port]),
      .write_offset (wr_addr[port]),
      .write_data   (wr_data[port]),
      .write_done   (write_done[port]),
      .cfg_req      (cfg_req[port]),
      .cfg_write    (cfg_write[port]),
      .cfg_addr     (cfg_addr[port]),
      .cfg_wdata    (cfg_wdata[port]),
      .cfg_ack      (cfg_ack[port]),
      .sts_rdata    (sts_rdata[port]),
      .st_req       (st_req[port]),
      .st_offset    (st_offset[port]),
      .st_data      (st_data[port]),
      .st_ack       (st_ack[port])
    );
  end

  // TOP STATUS
  // POOL and the four discard counters are sent in turn, each sampled when the channel is free.
  // top_step wraps after 4, and the counter index is taken modulo 4 so that
  // steps 5 to 7, which never occur, read a counter too. The record keeps its value through a core
  // reset, as a port's does.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      top_step <= '0;
      top_valid <= 1'b0;
    end else begin
      if (top_done) begin
        top_valid <= 1'b0;
      end else if (!top_valid && top_idle) begin
        top_valid <= 1'b1;
        if (top_step == 3'd0) begin
          st_offset[4] <= fcle_pkg::TREG_POOL[3:0];
          st_data[4] <= {24'h000000, free_reserve, free_slots};
        end else begin
          st_offset[4] <= fcle_pkg::TREG_DISCARDS0[3:0] + 4'(top_step - 3'd1);
          st_data[4] <= {16'h0000, discards[2'(top_step - 3'd1)]};
        end
        if (top_step == 3'd4) begin
          top_step <= '0;
        end else begin
          top_step <= top_step + 1'b1;
        end
      end
    end
  end

  ring_status_send u_top_send (
    .clk          (clk),
    .srst_n       (srst_n),
    .ring_ready   (ring_ready),
    .record_valid (top_valid),
    .record_done  (top_done),
    .idle         (top_idle),
    .st_req       (st_req[4]),
    .st_ack       (st_ack[4])
  );

endmodule
