// Receive pool writer of one port: packs rxq beats into 256-bit entries that wait for their bank pair.
module pool_writer (
  input  logic         core_clk,
  input  logic         core_srst_n,

  // RECEIVE STREAM
  input  logic         rxq_valid,
  output logic         rxq_ready,
  input  logic [63:0]  rxq_data,
  input  logic         rxq_sof,
  input  logic         rxq_eof,
  input  logic         rxq_half,
  input  logic [1:0]   rxq_code,
  input  logic [1:0]   rxq_status,
  input  logic         flush,

  // BANK SCHEDULE
  input  logic         pair_active,          // this writer holds a pair in this cycle
  input  logic [1:0]   pair,
  input  logic         next_pair_active,
  input  logic [1:0]   next_pair,

  // SLOT REQUESTS
  output logic         alloc_req,
  output logic [1:0]   alloc_sof,
  input  logic         alloc_ack,
  input  logic         alloc_drop,
  input  logic [3:0]   alloc_slot,
  input  logic [7:0]   alloc_base,
  output logic         done_req,
  output logic [3:0]   done_slot,
  output logic [9:0]   done_length,
  output logic [1:0]   done_eof,
  output logic [1:0]   done_status,
  input  logic         done_ack,

  // BANK WRITE
  output logic         write_fire,
  output logic         write_odd,            // upper 128-bit word present
  output logic [7:0]   write_row,
  output logic [255:0] write_data
);

  localparam int ENTRIES = 3;

  typedef enum logic [1:0] {
    FRAME_IDLE,                               // between frames, waiting for SOF
    FRAME_WAIT,                               // slot asked for
    FRAME_WRITE,
    FRAME_DROP                                // no slot, beats dropped up to EOF
  } frame_state_t;

  // STAGING ENTRIES
  logic [ENTRIES-1:0][3:0][63:0] entry_data;
  logic [ENTRIES-1:0][1:0]       entry_pair;
  logic [ENTRIES-1:0][7:0]       entry_row;
  logic [ENTRIES-1:0]            entry_odd;
  logic [ENTRIES-1:0]            entry_last;
  logic [ENTRIES-1:0][3:0]       entry_slot;
  logic [ENTRIES-1:0][9:0]       entry_length;
  logic [ENTRIES-1:0][1:0]       entry_eof;
  logic [ENTRIES-1:0][1:0]       entry_status;

  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] closed;                         // entries waiting for their pair
  logic [1:0] tail_beats;                     // beats already in the tail entry

  // FRAME
  frame_state_t state;
  logic         close_wait;                   // tail entry complete, slot not yet known
  logic [3:0]   slot;
  logic [7:0]   slot_base;
  logic [6:0]   entry_index;
  logic [8:0]   frame_beats;

  // COMPLETION QUEUE
  logic [1:0]       done_count;
  logic             done_write;
  logic             done_read;
  logic [1:0][3:0]  done_queue_slot;
  logic [1:0][9:0]  done_queue_length;
  logic [1:0][1:0]  done_queue_eof;
  logic [1:0][1:0]  done_queue_status;

  // EVENTS
  logic       accept;
  logic       granted;
  logic       dropped;
  logic       slot_known;
  logic       take_beat;
  logic       entry_ends;
  logic       close_from_beat;
  logic       close_from_wait;
  logic       close;
  logic       close_last;
  logic       set_wait;
  logic       fire;
  logic [8:0] beats_so_far;
  logic [9:0] length_so_far;
  logic [3:0] close_slot;
  logic [7:0] close_base;

  logic [1:0] head_next;
  logic [1:0] closed_next;
  logic       close_wait_next;
  logic [1:0] done_count_next;
  logic       leaves_next;
  logic       room_next;

  // ENTRY READS
  logic       head_last;
  logic [1:0] head_pair;
  logic       head_next_last;
  logic [1:0] head_next_pair;
  logic       tail_last;

  function automatic logic [1:0] step(input logic [1:0] index);
    step = (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  assign accept = rxq_valid && rxq_ready && !flush;
  assign granted = alloc_ack && !alloc_drop && (state == FRAME_WAIT) && !flush;
  assign dropped = alloc_ack && alloc_drop && (state == FRAME_WAIT) && !flush;
  assign slot_known = (state == FRAME_WRITE) || granted;

  assign take_beat = accept && !dropped && (rxq_sof || (state == FRAME_WAIT) || (state == FRAME_WRITE));
  assign entry_ends = take_beat && ((tail_beats == 2'd3) || rxq_eof);
  assign close_from_beat = entry_ends && slot_known && !rxq_sof;
  assign close_from_wait = close_wait && slot_known;
  assign close = close_from_beat || close_from_wait;
  assign close_last = close_from_beat ? rxq_eof : tail_last;
  assign set_wait = entry_ends && !close_from_beat;

  assign beats_so_far = rxq_sof ? 9'd1 : frame_beats + 9'd1;
  assign length_so_far = {beats_so_far, 1'b0} - {9'd0, rxq_half};

  assign close_slot = (state == FRAME_WRITE) ? slot : alloc_slot;
  assign close_base = (state == FRAME_WRITE) ? slot_base : alloc_base;

  // ENTRY READS
  // head and tail wrap after entry 2, so an index of 3 never occurs. It reads
  // entry 2 to keep the value defined.
  assign head_last = head[1] ? entry_last[2] : entry_last[{1'b0, head[0]}];
  assign head_pair = head[1] ? entry_pair[2] : entry_pair[{1'b0, head[0]}];
  assign tail_last = tail[1] ? entry_last[2] : entry_last[{1'b0, tail[0]}];

  // WRITE TO THE BANKS
  assign fire = !flush && (closed != 2'd0) && pair_active && (head_pair == pair)
                && !(head_last && (done_count == 2'd2));

  assign write_fire = fire;
  assign write_odd = head[1] ? entry_odd[2] : entry_odd[{1'b0, head[0]}];
  assign write_row = head[1] ? entry_row[2] : entry_row[{1'b0, head[0]}];
  assign write_data = head[1] ? entry_data[2] : entry_data[{1'b0, head[0]}];

  // NEXT STATE FOR READY
  assign head_next = fire ? step(head) : head;
  assign closed_next = closed + {1'b0, close} - {1'b0, fire};
  assign close_wait_next = set_wait || (close_wait && !close_from_wait && !dropped);
  assign done_count_next = done_count + {1'b0, fire && head_last} - {1'b0, done_ack};
  assign head_next_last = head_next[1] ? entry_last[2] : entry_last[{1'b0, head_next[0]}];
  assign head_next_pair = head_next[1] ? entry_pair[2] : entry_pair[{1'b0, head_next[0]}];

  // The entry written next cycle frees its place at the same edge that takes
  // the next beat, so a full buffer can still accept. This is only predicted
  // for entries already closed, which is always the case when all three are.
  assign leaves_next = (closed_next != 2'd0) && next_pair_active && (head_next_pair == next_pair)
                       && !(head_next_last && (done_count_next == 2'd2));
  assign room_next = (closed_next != 2'd3) || leaves_next;

  // CONTROL
  always_ff @(posedge core_clk) begin
    if (!core_srst_n || flush) begin
      head <= 2'd0;
      tail <= 2'd0;
      closed <= 2'd0;
      tail_beats <= 2'd0;
      state <= FRAME_IDLE;
      close_wait <= 1'b0;
      alloc_req <= 1'b0;
      done_count <= 2'd0;
      done_write <= 1'b0;
      done_read <= 1'b0;
      entry_index <= 7'd0;
      frame_beats <= 9'd0;
    end else begin
      head <= head_next;
      closed <= closed_next;
      close_wait <= close_wait_next;
      done_count <= done_count_next;
      if (fire && head_last) begin
        done_write <= !done_write;
      end
      if (done_ack) begin
        done_read <= !done_read;
      end

      if (close) begin
        tail <= step(tail);
      end

      if (close || set_wait || dropped) begin
        tail_beats <= 2'd0;
      end else if (take_beat) begin
        tail_beats <= tail_beats + 2'd1;
      end

      if (take_beat && rxq_sof) begin
        entry_index <= 7'd0;
      end else if (close) begin
        entry_index <= entry_index + 7'd1;
      end

      if (take_beat) begin
        frame_beats <= beats_so_far;
      end

      if (take_beat && rxq_sof) begin
        alloc_req <= 1'b1;
      end else if (alloc_ack) begin
        alloc_req <= 1'b0;
      end

      // frame state
      if (take_beat && rxq_sof) begin
        state <= FRAME_WAIT;
      end else if (dropped) begin
        if ((close_wait && tail_last) || (accept && rxq_eof)) begin
          state <= FRAME_IDLE;
        end else begin
          state <= FRAME_DROP;
        end
      end else if (close && close_last) begin
        state <= FRAME_IDLE;
      end else if (granted) begin
        state <= FRAME_WRITE;
      end else if ((state == FRAME_DROP) && accept && rxq_eof) begin
        state <= FRAME_IDLE;
      end
    end
  end

  // rxq_ready is registered and stays high through a flush so the port drains.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      rxq_ready <= 1'b0;
    end else begin
      rxq_ready <= flush || (room_next && !close_wait_next);
    end
  end

  // FRAME REGISTERS
  always_ff @(posedge core_clk) begin
    if (take_beat && rxq_sof) begin
      alloc_sof <= rxq_code;
    end
    if (granted) begin
      slot <= alloc_slot;
      slot_base <= alloc_base;
    end
  end

  // ENTRY STORE
  always_ff @(posedge core_clk) begin
    if (take_beat) begin
      entry_data[tail][tail_beats] <= rxq_data;
      entry_pair[tail] <= rxq_sof ? 2'd0 : entry_index[1:0];   // entry_index clears on this beat
      entry_odd[tail] <= tail_beats[1];
      entry_last[tail] <= rxq_eof;
      entry_length[tail] <= length_so_far;
      entry_eof[tail] <= rxq_status[1] ? fcle_pkg::EOF_A : rxq_code;
      entry_status[tail] <= rxq_status;
    end
    if (close) begin
      entry_row[tail] <= close_base + {3'd0, entry_index[6:2]};
      entry_slot[tail] <= close_slot;
    end
  end

  // COMPLETIONS, two may wait for the port's turn at the slot list
  always_ff @(posedge core_clk) begin
    if (fire && head_last) begin
      done_queue_slot[done_write] <= head[1] ? entry_slot[2] : entry_slot[{1'b0, head[0]}];
      done_queue_length[done_write] <= head[1] ? entry_length[2] : entry_length[{1'b0, head[0]}];
      done_queue_eof[done_write] <= head[1] ? entry_eof[2] : entry_eof[{1'b0, head[0]}];
      done_queue_status[done_write] <= head[1] ? entry_status[2] : entry_status[{1'b0, head[0]}];
    end
  end

  assign done_req = done_count != 2'd0;
  assign done_slot = done_queue_slot[done_read];
  assign done_length = done_queue_length[done_read];
  assign done_eof = done_queue_eof[done_read];
  assign done_status = done_queue_status[done_read];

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
    !(take_beat && (closed == 2'd3) && !fire));
  assert property (@(posedge core_clk) disable iff (!core_srst_n || !reset_seen)
    !(take_beat && rxq_sof && (state != FRAME_IDLE)));
  assert property (@(posedge core_clk) disable iff (!core_srst_n || !reset_seen)
    !(close && (entry_index == 7'd68)));

endmodule
