// Host receive stream: reads complete frames from the pool in order and sends them on m_axis.
module axis_rx_out (
  input  logic            core_clk,
  input  logic            core_srst_n,
  input  logic [1:0]      phase,              // bank pair the reader holds in this cycle
  input  logic [3:0]      flush_req,

  // FRAME QUEUES
  input  logic [3:0]      head_valid,
  input  logic [3:0][3:0] head_slot,
  output logic            start_valid,
  output logic [1:0]      start_port,
  output logic [3:0]      meta_slot,
  input  logic [9:0]      meta_length,
  input  logic [1:0]      meta_sof,
  input  logic [1:0]      meta_eof,
  input  logic [1:0]      meta_status,
  output logic            free_valid,
  output logic [3:0]      free_slot,
  output logic [1:0]      free_port,

  // POOL READS
  output logic            read_valid,
  output logic [7:0]      read_row,
  output logic [1:0]      data_pair,          // pair whose output register moves on
  input  logic [255:0]    read_data,          // that pair's output register

  // HOST RECEIVE
  output logic            m_axis_tvalid,
  input  logic            m_axis_tready,
  output logic [255:0]    m_axis_tdata,
  output logic [31:0]     m_axis_tkeep,
  output logic            m_axis_tlast,
  output logic [1:0]      m_axis_tdest,
  output logic [5:0]      m_axis_tuser
);

  localparam int QUEUE_DEPTH = 3;

  // FRAME SELECTION
  logic [1:0] last_port;
  logic       pick_valid;                     // frame popped, details on the way
  logic [1:0] pick_port;
  logic [3:0] pick_slot;
  logic [3:0] eligible;
  logic       choose_valid;
  logic [1:0] choose_port;

  assign eligible = head_valid & ~flush_req;

  always_comb begin
    choose_valid = 1'b0;
    choose_port = last_port;
    for (int offset = 4; offset >= 1; offset--) begin
      logic [1:0] candidate;

      candidate = last_port + 2'(offset);
      if (eligible[candidate]) begin
        choose_valid = 1'b1;
        choose_port = candidate;
      end
    end
  end

  // NEXT FRAME
  logic       next_valid;
  logic [1:0] next_port;
  logic [3:0] next_slot;
  logic [6:0] next_beats;
  logic [2:0] next_words;                     // words in the last beat, 0 for eight
  logic [7:0] next_row;
  logic [1:0] next_sof;
  logic [1:0] next_eof;
  logic [1:0] next_status;

  // CURRENT FRAME
  logic       cur_valid;
  logic [1:0] cur_port;
  logic [3:0] cur_slot;
  logic [1:0] cur_phase;                      // beat index modulo 4
  logic [6:0] cur_left;
  logic       cur_first;
  logic [7:0] cur_row;
  logic [2:0] cur_words;
  logic [1:0] cur_sof;
  logic [1:0] cur_eof;
  logic [1:0] cur_status;

  logic [3:0] pair_busy;                      // read issued, beat not yet moved on
  logic       issue;
  logic       issue_last;
  logic       load_next;

  assign start_valid = choose_valid && !pick_valid && !next_valid;
  assign start_port = choose_port;
  assign meta_slot = pick_slot;

  assign issue = cur_valid && (cur_phase == phase) && !pair_busy[phase];
  assign issue_last = issue && (cur_left == 7'd1);
  assign load_next = next_valid && (!cur_valid || issue_last);

  assign read_valid = issue;
  assign read_row = cur_row;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      last_port <= 2'd3;
      pick_valid <= 1'b0;
      next_valid <= 1'b0;
      cur_valid <= 1'b0;
    end else begin
      pick_valid <= start_valid;
      if (start_valid) begin
        last_port <= choose_port;
      end

      if (pick_valid) begin
        next_valid <= 1'b1;
      end else if (load_next) begin
        next_valid <= 1'b0;
      end

      if (load_next) begin
        cur_valid <= 1'b1;
      end else if (issue_last) begin
        cur_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_valid) begin
      pick_port <= choose_port;
      pick_slot <= head_slot[choose_port];
    end

    if (pick_valid) begin
      next_port <= pick_port;
      next_slot <= pick_slot;
      next_beats <= 7'((meta_length + 10'd7) >> 3);
      next_words <= meta_length[2:0];
      next_row <= {pick_slot, 4'd0} + {4'd0, pick_slot};
      next_sof <= meta_sof;
      next_eof <= meta_eof;
      next_status <= meta_status;
    end

    if (load_next) begin
      cur_port <= next_port;
      cur_slot <= next_slot;
      cur_phase <= 2'd0;
      cur_left <= next_beats;
      cur_first <= 1'b1;
      cur_row <= next_row;
      cur_words <= next_words;
      cur_sof <= next_sof;
      cur_eof <= next_eof;
      cur_status <= next_status;
    end else if (issue) begin
      cur_phase <= cur_phase + 2'd1;
      cur_left <= cur_left - 7'd1;
      cur_first <= 1'b0;
      if (cur_phase == 2'd3) begin
        cur_row <= cur_row + 8'd1;
      end
    end
  end

  // PAIR OUTPUT REGISTERS
  // Each bank pair's output register holds one beat, and consecutive beats
  // use consecutive pairs, so the four registers buffer the stream in order.
  // A pair is read again only after its beat has moved on.
  logic [3:0]      pair_landed;
  logic [3:0]      pair_first;
  logic [3:0]      pair_last;
  logic [3:0][2:0] pair_words;                // words in a last beat, 0 for eight
  logic [3:0][1:0] pair_port;
  logic [3:0][5:0] pair_user;
  logic [3:0][3:0] pair_slot;
  logic [5:0]      issue_user;
  logic [1:0]      land_valid;
  logic [1:0][1:0] land_pair;
  logic            move;

  always_comb begin
    issue_user = 6'd0;
    if (cur_first) begin
      issue_user[1:0] = cur_sof;
    end
    if (cur_left == 7'd1) begin
      issue_user[3:2] = cur_eof;
      issue_user[5:4] = cur_status;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      pair_busy <= 4'd0;
      pair_landed <= 4'd0;
      land_valid <= 2'd0;
      data_pair <= 2'd0;
    end else begin
      land_valid <= {land_valid[0], issue};
      for (int pair = 0; pair < 4; pair++) begin
        if (issue && (phase == 2'(pair))) begin
          pair_busy[pair] <= 1'b1;
        end else if (move && (data_pair == 2'(pair))) begin
          pair_busy[pair] <= 1'b0;
        end
        if (land_valid[1] && (land_pair[1] == 2'(pair))) begin
          pair_landed[pair] <= 1'b1;
        end else if (move && (data_pair == 2'(pair))) begin
          pair_landed[pair] <= 1'b0;
        end
      end
      if (move) begin
        data_pair <= pair_last[data_pair] ? 2'd0 : data_pair + 2'd1;
      end
    end
    land_pair <= {land_pair[0], phase};
    if (issue) begin
      pair_first[phase] <= cur_first;
      pair_last[phase] <= cur_left == 7'd1;
      pair_words[phase] <= (cur_left == 7'd1) ? cur_words : 3'd0;
      pair_port[phase] <= cur_port;
      pair_user[phase] <= issue_user;
      pair_slot[phase] <= cur_slot;
    end
  end

  // OUTPUT QUEUE
  // A beat moves on when the queue has room at the start of the cycle, so
  // m_axis_tready reaches only the pin registers and the queue's read side.
  logic [QUEUE_DEPTH-1:0][255:0] queue_data;
  logic [QUEUE_DEPTH-1:0]        queue_first;
  logic [QUEUE_DEPTH-1:0]        queue_last;
  logic [QUEUE_DEPTH-1:0][2:0]   queue_words;
  logic [QUEUE_DEPTH-1:0][1:0]   queue_port;
  logic [QUEUE_DEPTH-1:0][5:0]   queue_user;
  logic [QUEUE_DEPTH-1:0][3:0]   queue_slot;
  logic [1:0]                    queue_write;
  logic [1:0]                    queue_read;
  logic [1:0]                    queue_count;
  logic                          pin_free;
  logic                          pop;
  logic [3:0]                    pin_slot;
  logic                          dropping;    // rest of a dropped frame
  logic                          head_drop;
  logic                          drop_last;

  // QUEUE FRONT
  // queue_read wraps after entry 2, so an index of 3 never occurs. It reads
  // entry 2 to keep the value defined.
  logic          front_first;
  logic          front_last;
  logic [2:0]    front_words;
  logic [1:0]    front_port;
  logic [5:0]    front_user;
  logic [3:0]    front_slot;
  logic [255:0]  front_data;

  assign front_first = queue_read[1] ? queue_first[2] : queue_first[{1'b0, queue_read[0]}];
  assign front_last = queue_read[1] ? queue_last[2] : queue_last[{1'b0, queue_read[0]}];
  assign front_words = queue_read[1] ? queue_words[2] : queue_words[{1'b0, queue_read[0]}];
  assign front_port = queue_read[1] ? queue_port[2] : queue_port[{1'b0, queue_read[0]}];
  assign front_user = queue_read[1] ? queue_user[2] : queue_user[{1'b0, queue_read[0]}];
  assign front_slot = queue_read[1] ? queue_slot[2] : queue_slot[{1'b0, queue_read[0]}];
  assign front_data = queue_read[1] ? queue_data[2] : queue_data[{1'b0, queue_read[0]}];

  // FLUSHED FRAMES
  // The reader fetches frames ahead of the pins. A flushed port's frame whose
  // first beat has not reached the pins is dropped as it leaves the queue,
  // and its slot is freed as if it had been sent. Dropped beats leave only
  // while the pins are empty, so their free can't meet a sent frame's.
  assign head_drop = front_first ? flush_req[front_port] : dropping;
  assign drop_last = pop && head_drop && front_last;

  assign move = pair_landed[data_pair] && (queue_count != 2'(QUEUE_DEPTH));
  assign pin_free = !m_axis_tvalid || m_axis_tready;
  assign pop = (queue_count != 2'd0) && (head_drop ? !m_axis_tvalid : pin_free);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
      dropping <= 1'b0;
    end else begin
      if (pop) begin
        dropping <= head_drop && !front_last;
      end
      if (move) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + {1'b0, move} - {1'b0, pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (move) begin
      queue_data[queue_write] <= read_data;
      queue_first[queue_write] <= pair_first[data_pair];
      queue_last[queue_write] <= pair_last[data_pair];
      queue_words[queue_write] <= pair_words[data_pair];
      queue_port[queue_write] <= pair_port[data_pair];
      queue_user[queue_write] <= pair_user[data_pair];
      queue_slot[queue_write] <= pair_slot[data_pair];
    end
  end

  // PIN REGISTERS
  // No beat can reach the pins within 8 cycles of reset, because a frame
  // needs more than 12 cycles from its first rxq beat to m_axis.
  logic [31:0] pop_keep;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      logic kept;

      kept = (front_words == 3'd0) || (3'(word) < front_words);
      pop_keep[4 * word +: 4] = {4{kept}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (pin_free) begin
      m_axis_tvalid <= pop && !head_drop;
    end

    if (!core_srst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (pop && !head_drop) begin
      m_axis_tlast <= front_last;
    end

    if (pop && !head_drop) begin
      m_axis_tdata <= front_data;
      m_axis_tkeep <= pop_keep;
      m_axis_tdest <= front_port;
      m_axis_tuser <= front_user;
      pin_slot <= front_slot;
    end
  end

  // SLOT FREE, when the last beat is taken or dropped
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= (m_axis_tvalid && m_axis_tready && m_axis_tlast) || drop_last;
    end
    if (drop_last) begin
      free_slot <= front_slot;
      free_port <= front_port;
    end else begin
      free_slot <= pin_slot;
      free_port <= m_axis_tdest;
    end
  end

endmodule
