// Slot bookkeeping of the receive pool: free list, frame queues, R_RDY return and the link flush.
module pool_slots (
  input  logic             core_clk,
  input  logic             core_srst_n,

  // WRITERS
  input  logic [3:0]       alloc_req,
  input  logic [3:0][1:0]  alloc_sof,
  output logic [3:0]       alloc_ack,
  output logic [3:0]       alloc_drop,         // with alloc_ack: no slot, frame discarded
  output logic [3:0][3:0]  alloc_slot,
  output logic [3:0][7:0]  alloc_base,         // first row of the slot, 17 x slot
  input  logic [3:0]       done_req,
  input  logic [3:0][3:0]  done_slot,
  input  logic [3:0][9:0]  done_length,
  input  logic [3:0][1:0]  done_eof,
  input  logic [3:0][1:0]  done_status,
  output logic [3:0]       done_ack,

  // READER
  output logic [3:0]       head_valid,
  output logic [3:0][3:0]  head_slot,
  input  logic             start_valid,
  input  logic [1:0]       start_port,
  input  logic [3:0]       meta_slot,
  output logic [9:0]       meta_length,
  output logic [1:0]       meta_sof,
  output logic [1:0]       meta_eof,
  output logic [1:0]       meta_status,
  input  logic             free_valid,
  input  logic [3:0]       free_slot,
  input  logic [1:0]       free_port,

  // LINK
  input  logic [3:0]       flush_req,
  output logic [3:0]       flush_done,
  output logic [3:0][5:0]  rdy_count,

  // STATUS
  output logic [3:0][15:0] discards,
  output logic [3:0]       free_slots,
  output logic [3:0]       free_reserve
);

  localparam int SLOTS = 15;
  localparam int RESERVE_FIRST = 12;

  // SLOT STATE
  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       slot_started;       // picked by the reader, which frees it
  logic [SLOTS-1:0]       slot_backed;        // R_RDY already owed, a reserve slot held for it
  logic [SLOTS-1:0][1:0]  slot_port;
  logic [SLOTS-1:0][1:0]  slot_sof;
  logic [SLOTS-1:0][1:0]  slot_eof;
  logic [SLOTS-1:0][1:0]  slot_status;
  logic [SLOTS-1:0][9:0]  slot_length;

  // FRAME QUEUES, at most six frames a port
  logic [3:0][7:0][3:0]   queue_entry;
  logic [3:0][2:0]        queue_write;
  logic [3:0][2:0]        queue_read;

  // RESERVE CLAIMS
  logic [3:0][1:0]        reserve_used;       // reserve slots holding the port's frames
  logic [3:0][1:0]        backed_count;       // the port's frames backed by the reserve
  logic [3:0]             claim_sum;          // sum of max(reserve_used, backed_count), one cycle late
  logic                   claim_step;         // claim taken by last cycle's grant

  // R_RDY RETURN
  logic [3:0][3:0]        pending;
  logic [3:0][5:0]        rdy_binary;

  logic [1:0]             turn;

  // OWN SLOTS, granted in any cycle
  logic [3:0][2:0]        own_free;
  logic [3:0][3:0]        own_pick;
  logic [3:0]             own_grant;
  logic [2:0]             reserve_free;
  logic [3:0]             reserve_pick;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      own_free[p][0] = !slot_busy[3 * p];
      own_free[p][1] = !slot_busy[3 * p + 1];
      own_free[p][2] = !slot_busy[3 * p + 2];
      if (own_free[p][0]) begin
        own_pick[p] = 4'(3 * p);
      end else if (own_free[p][1]) begin
        own_pick[p] = 4'(3 * p + 1);
      end else begin
        own_pick[p] = 4'(3 * p + 2);
      end
      own_grant[p] = alloc_req[p] && !alloc_ack[p] && !flush_req[p] && (own_free[p] != 3'd0);
    end
  end

  assign reserve_free = ~slot_busy[SLOTS-1:RESERVE_FIRST];

  always_comb begin
    if (reserve_free[0]) begin
      reserve_pick = 4'd12;
    end else if (reserve_free[1]) begin
      reserve_pick = 4'd13;
    end else begin
      reserve_pick = 4'd14;
    end
  end

  // RESERVE AND COMPLETION, one port a cycle in turn
  // A port's claim on the reserve is the larger of the reserve slots it
  // occupies and the frames it has backed: a backed frame's R_RDY lets the
  // peer send one more frame, which may then need a reserve slot.
  logic       turn_alloc;
  logic       turn_done;
  logic [1:0] turn_reserve;
  logic [1:0] turn_backed;
  logic       slack;
  logic       grant_reserve;
  logic       grant_back;
  logic       drop;
  logic       claim_cost;

  assign turn_alloc = alloc_req[turn] && !alloc_ack[turn] && !flush_req[turn] && (own_free[turn] == 3'd0);
  assign turn_done = done_req[turn] && !done_ack[turn] && !flush_req[turn];
  assign turn_reserve = reserve_used[turn];
  assign turn_backed = backed_count[turn];
  assign slack = ({1'b0, claim_sum} + {4'd0, claim_step}) < 5'd3;

  assign grant_reserve = turn_alloc && (slack || (turn_reserve < turn_backed));
  assign grant_back = turn_done && (slack || (turn_backed < turn_reserve));
  assign drop = turn_alloc && !grant_reserve;
  assign claim_cost = (grant_reserve && grant_back)
                      || (grant_reserve && (turn_reserve >= turn_backed))
                      || (grant_back && (turn_backed >= turn_reserve));

  // SLOT TABLE READS
  // Slot numbers run to 14. An index of 15 reads slot 14 to keep the value
  // defined. It can stand only in the reader's slot registers, which have no
  // reset, before the first frame, and nothing uses the value then.
  logic [15:0]      backed_table;
  logic [15:0][9:0] length_table;
  logic [15:0][1:0] sof_table;
  logic [15:0][1:0] eof_table;
  logic [15:0][1:0] status_table;

  assign backed_table = {slot_backed[SLOTS-1], slot_backed};
  assign length_table = {slot_length[SLOTS-1], slot_length};
  assign sof_table = {slot_sof[SLOTS-1], slot_sof};
  assign eof_table = {slot_eof[SLOTS-1], slot_eof};
  assign status_table = {slot_status[SLOTS-1], slot_status};

  // FREED SLOT
  // A slot whose last beat has left is released one cycle later, with its
  // own details looked up in between.
  logic       release_valid;
  logic [3:0] release_slot;
  logic [1:0] release_port;
  logic       release_reserve;
  logic       release_backed;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= free_valid;
    end
    release_slot <= free_slot;
    release_port <= free_port;
    release_reserve <= free_slot >= 4'(RESERVE_FIRST);
    release_backed <= backed_table[free_slot];
  end

  // PER PORT
  logic [3:0]      port_busy;
  logic [3:0]      flush_clear;
  logic [3:0][1:0] owed;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_busy[p] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        port_busy[p] = port_busy[p] || (slot_busy[s] && (slot_port[s] == 2'(p)));
      end
      flush_clear[p] = flush_req[p] && !port_busy[p];

      owed[p] = 2'd0;
      if ((turn == 2'(p)) && drop) begin
        owed[p] = owed[p] + 2'd1;
      end
      if ((turn == 2'(p)) && grant_back) begin
        owed[p] = owed[p] + 2'd1;
      end
      if (release_valid && (release_port == 2'(p)) && !release_backed && !flush_req[p]) begin
        owed[p] = owed[p] + 2'd1;
      end
    end
  end

  // SLOT UPDATES
  logic [SLOTS-1:0] alloc_here;
  logic [SLOTS-1:0] done_here;
  logic [SLOTS-1:0] start_here;
  logic [SLOTS-1:0] free_here;
  logic [SLOTS-1:0] flush_here;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (s < RESERVE_FIRST) begin
        alloc_here[s] = own_grant[s / 3] && (own_pick[s / 3] == 4'(s));
      end else begin
        alloc_here[s] = grant_reserve && (reserve_pick == 4'(s));
      end
      done_here[s] = turn_done && (done_slot[turn] == 4'(s));
      start_here[s] = start_valid && (head_slot[start_port] == 4'(s));
      free_here[s] = release_valid && (release_slot == 4'(s));
      flush_here[s] = slot_busy[s] && !slot_started[s] && flush_req[slot_port[s]];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!core_srst_n) begin
        slot_busy[s] <= 1'b0;
        slot_started[s] <= 1'b0;
        slot_backed[s] <= 1'b0;
      end else begin
        if (alloc_here[s]) begin
          slot_busy[s] <= 1'b1;
        end else if (free_here[s] || flush_here[s]) begin
          slot_busy[s] <= 1'b0;
        end

        if (alloc_here[s] || free_here[s]) begin
          slot_started[s] <= 1'b0;
        end else if (start_here[s]) begin
          slot_started[s] <= 1'b1;
        end

        if (alloc_here[s] || free_here[s] || flush_here[s]) begin
          slot_backed[s] <= 1'b0;
        end else if (done_here[s]) begin
          slot_backed[s] <= grant_back;
        end
      end

      if (alloc_here[s]) begin
        slot_port[s] <= (s < RESERVE_FIRST) ? 2'(s / 3) : turn;
        slot_sof[s] <= (s < RESERVE_FIRST) ? alloc_sof[s / 3] : alloc_sof[turn];
      end
      if (done_here[s]) begin
        slot_length[s] <= done_length[turn];
        slot_eof[s] <= done_eof[turn];
        slot_status[s] <= done_status[turn];
      end
    end
  end

  // WRITER ANSWERS
  logic [3:0][3:0] grant_slot;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_slot[p] = own_grant[p] ? own_pick[p] : reserve_pick;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_srst_n) begin
        alloc_ack[p] <= 1'b0;
        alloc_drop[p] <= 1'b0;
        done_ack[p] <= 1'b0;
      end else begin
        alloc_ack[p] <= own_grant[p] || ((turn == 2'(p)) && turn_alloc);
        alloc_drop[p] <= (turn == 2'(p)) && drop;
        done_ack[p] <= (turn == 2'(p)) && turn_done;
      end
      alloc_slot[p] <= grant_slot[p];
      alloc_base[p] <= {grant_slot[p], 4'd0} + {4'd0, grant_slot[p]};
    end
  end

  // FRAME QUEUES
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_valid[p] = queue_write[p] != queue_read[p];
      head_slot[p] = queue_entry[p][queue_read[p]];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_srst_n || flush_req[p]) begin
        queue_write[p] <= 3'd0;
        queue_read[p] <= 3'd0;
      end else begin
        if ((turn == 2'(p)) && turn_done) begin
          queue_write[p] <= queue_write[p] + 3'd1;
        end
        if (start_valid && (start_port == 2'(p))) begin
          queue_read[p] <= queue_read[p] + 3'd1;
        end
      end
      if ((turn == 2'(p)) && turn_done) begin
        queue_entry[p][queue_write[p]] <= done_slot[p];
      end
    end
  end

  // RESERVE CLAIMS
  // A flush frees slots without counting them down. The counts stay high,
  // which only holds back the reserve, until the port has no slot left.
  logic [3:0] freed;
  logic [3:0] claim_total;

  always_comb begin
    claim_total = 4'd0;
    for (int p = 0; p < 4; p++) begin
      freed[p] = release_valid && (release_port == 2'(p));
      if (reserve_used[p] > backed_count[p]) begin
        claim_total = claim_total + {2'd0, reserve_used[p]};
      end else begin
        claim_total = claim_total + {2'd0, backed_count[p]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      turn <= 2'd0;
      reserve_used <= '0;
      backed_count <= '0;
      claim_sum <= 4'd0;
      claim_step <= 1'b0;
    end else begin
      turn <= turn + 2'd1;
      claim_sum <= claim_total;
      claim_step <= claim_cost;
      for (int p = 0; p < 4; p++) begin
        if (flush_clear[p]) begin
          reserve_used[p] <= 2'd0;
          backed_count[p] <= 2'd0;
        end else begin
          reserve_used[p] <= reserve_used[p] + {1'b0, (turn == 2'(p)) && grant_reserve}
                             - {1'b0, freed[p] && release_reserve};
          backed_count[p] <= backed_count[p] + {1'b0, (turn == 2'(p)) && grant_back}
                             - {1'b0, freed[p] && release_backed};
        end
      end
    end
  end

  // R_RDY RETURN
  // rdy_count steps once a cycle at most. R_RDYs owed in the same cycle wait
  // in the pending count. A flush clears the pending count and stops the step.
  logic [3:0]      advance;
  logic [3:0][5:0] binary_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      advance[p] = (pending[p] != 4'd0) && !flush_req[p];
      binary_next[p] = rdy_binary[p] + {5'd0, advance[p]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_srst_n) begin
        pending[p] <= 4'd0;
        rdy_binary[p] <= 6'd0;
        rdy_count[p] <= 6'd0;
      end else begin
        if (flush_req[p]) begin
          pending[p] <= 4'd0;
        end else begin
          pending[p] <= pending[p] + {2'd0, owed[p]} - {3'd0, advance[p]};
        end
        rdy_binary[p] <= binary_next[p];
        rdy_count[p] <= binary_next[p] ^ {1'b0, binary_next[p][5:1]};
      end
    end
  end

  // FLUSH AND COUNTERS
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_srst_n) begin
        flush_done[p] <= 1'b0;
        discards[p] <= 16'd0;
      end else begin
        flush_done[p] <= flush_req[p] && !port_busy[p] && (pending[p] == 4'd0);
        if ((turn == 2'(p)) && drop) begin
          discards[p] <= discards[p] + 16'd1;
        end
      end
    end
  end

  logic [3:0] free_count;

  always_comb begin
    free_count = 4'd0;
    for (int s = 0; s < SLOTS; s++) begin
      free_count = free_count + {3'd0, !slot_busy[s]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      free_slots <= 4'(SLOTS);
      free_reserve <= 4'd3;
    end else begin
      free_slots <= free_count;
      free_reserve <= 4'd3 - claim_sum;
    end
  end

  // FRAME DETAILS FOR THE READER
  assign meta_length = length_table[meta_slot];
  assign meta_sof = sof_table[meta_slot];
  assign meta_eof = eof_table[meta_slot];
  assign meta_status = status_table[meta_slot];

  // CHECKS
  // A random start can show core_srst_n released before the first reset has
  // reached this logic, so the checks wait for that reset. The flag is two-state
  // and starts at 0 even then. Only the checks read it, so synthesis removes it.
  bit reset_seen;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_srst_n || !reset_seen)
    !free_valid || (slot_busy[free_slot] && slot_started[free_slot]));
  assert property (@(posedge core_clk) disable iff (!core_srst_n || !reset_seen)
    !start_valid || (head_valid[start_port] && !flush_req[start_port]));
  assert property (@(posedge core_clk) disable iff (!core_srst_n || !reset_seen)
    !grant_reserve || (reserve_free != 3'd0));
  assert property (@(posedge core_clk) disable iff (!core_srst_n || !reset_seen)
    claim_sum <= 4'd3);

endmodule
