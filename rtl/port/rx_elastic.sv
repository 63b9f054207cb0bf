// Elastic store of classified receive words from rx_clk to lclk.
module rx_elastic
  import fcle_pkg::*;
(
  // WRITE SIDE (rx_clk)
  input  logic        rx_clk,
  input  logic        rx_srst_n,
  input  logic        al_valid,
  input  logic [63:0] al_data,
  input  logic [3:0]  al_kind0,
  input  logic [3:0]  al_kind1,
  input  logic [1:0]  al_code0,
  input  logic [1:0]  al_code1,
  input  logic        al_lock,

  // READ SIDE (lclk)
  input  logic        lclk,
  input  logic        link_srst_n,
  output logic        ew_valid,
  output logic [63:0] ew_data,
  output logic [3:0]  ew_kind0,
  output logic [3:0]  ew_kind1,
  output logic [1:0]  ew_code0,
  output logic [1:0]  ew_code1,
  output logic        ew_lock
);

  // SIZES
  // Each side sees the other's pointer about four cycles late, so the write side
  // overestimates the fill and the read side underestimates it by about that much.
  // The two levels leave a band around half full where neither side acts.
  localparam int DEPTH = 16;                // entries of two words, a power of two
  localparam int DELETE_LEVEL = 12;         // write side deletes fill words at this fill
  localparam int INSERT_LEVEL = 4;          // read side inserts fill words below this fill
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;

  typedef struct packed {
    logic [1:0]  code;
    logic [3:0]  kind;
    logic [31:0] data;
  } word_t;

  function automatic logic is_fill(input logic [3:0] kind);
    return (kind == KIND_IDLE) || (kind == KIND_ARB_FF);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] code);
    logic [POINTER_BITS-1:0] value;
    value[POINTER_BITS-1] = code[POINTER_BITS-1];
    for (int position = POINTER_BITS - 2; position >= 0; position--) begin
      value[position] = value[position+1] ^ code[position];
    end
    return value;
  endfunction

  localparam word_t ERROR_WORD = '{code: 2'd0, kind: KIND_ERROR, data: 32'd0};

  logic [2*$bits(word_t)-1:0] store [DEPTH];

  // WRITE SIDE STATE
  logic                    wr_up;
  logic                    wr_running;      // the read side is seen out of reset
  logic [POINTER_BITS-1:0] wr_pointer;
  logic [POINTER_BITS:0]   wr_gray;         // armed bit over the Gray pointer
  logic [POINTER_BITS:0]   rd_gray_synced;
  logic [POINTER_BITS-1:0] rd_gray_seen;
  logic                    wr_clear;
  logic                    wr_arm;
  logic                    wr_stay;
  logic                    full_q;
  logic                    delete_q;
  logic                    overflow_q;      // an entry with more than fill words was lost
  logic                    lock_q;
  logic                    wr_hold_valid;
  word_t                   wr_hold;
  logic                    stage_valid;     // accepted entry on its way into the store
  logic [POINTER_BITS-2:0] stage_index;
  logic [2*$bits(word_t)-1:0] stage_entry;

  // READ SIDE STATE
  logic                    rd_up;
  logic                    rd_running;      // the write side is seen out of reset
  logic [POINTER_BITS-1:0] rd_pointer;
  logic [DEPTH-1:0]        rd_select;       // one-hot copy of the read index
  logic [POINTER_BITS:0]   rd_gray;         // armed bit over the Gray pointer
  logic [POINTER_BITS:0]   wr_gray_synced;
  logic [POINTER_BITS-1:0] wr_gray_seen;
  logic                    rd_clear;
  logic                    rd_arm;
  logic                    rd_stay;
  logic                    insert_q;
  logic                    rd_hold_valid;
  word_t                   rd_hold;

  // CROSSINGS
  // The sides restart as the CDC FIFO does. Each steps {up, armed} through run (11),
  // stop (01), clear (00) and ready (10), and clears its pointer only once it sees
  // the other side's up low. The synchronizers have no reset, so that a side in
  // reset still sees the other side as it is.
  sync_bit u_sync_rd_up (
    .clk    (rx_clk),
    .srst_n (1'b1),
    .d      (rd_up),
    .q      (wr_running)
  );

  sync_bus #(
    .WIDTH (POINTER_BITS + 1)
  ) u_sync_rd_gray (
    .clk    (rx_clk),
    .srst_n (1'b1),
    .d      (rd_gray),
    .q      (rd_gray_synced)
  );

  assign rd_gray_seen = rd_gray_synced[POINTER_BITS-1:0];

  sync_bit u_sync_wr_up (
    .clk    (lclk),
    .srst_n (1'b1),
    .d      (wr_up),
    .q      (rd_running)
  );

  sync_bus #(
    .WIDTH (POINTER_BITS + 1)
  ) u_sync_wr_gray (
    .clk    (lclk),
    .srst_n (1'b1),
    .d      (wr_gray),
    .q      (wr_gray_synced)
  );

  assign wr_gray_seen = wr_gray_synced[POINTER_BITS-1:0];

  sync_bit u_sync_lock (
    .clk    (lclk),
    .srst_n (link_srst_n),
    .d      (lock_q),
    .q      (ew_lock)
  );

  // WRITE SIDE
  // Words are packed two to an entry after deletion, so a lone word waits in the
  // hold register for the next cycle.
  word_t                   in_word0;
  word_t                   in_word1;
  logic                    delete;
  logic                    entry_ready;
  word_t                   entry0;
  word_t                   entry1;
  word_t                   stored0;
  logic                    accept;
  logic                    hold_valid_next;
  word_t                   hold_next;
  logic [POINTER_BITS-1:0] wr_pointer_next;
  logic [POINTER_BITS-1:0] wr_level_next;

  assign in_word0 = '{code: al_code0, kind: al_kind0, data: al_data[31:0]};
  assign in_word1 = '{code: al_code1, kind: al_kind1, data: al_data[63:32]};

  // Only the second of two fill words in a row is deleted, so a gap between frames
  // never shrinks below one fill word. The pair may straddle two cycles, so the
  // sender's word pairing does not matter.
  logic                    wr_last_fill;    // word 1 of the last valid cycle is a fill word
  logic                    delete_first;
  word_t                   kept;

  assign delete_first = delete_q & wr_last_fill & is_fill(in_word0.kind);
  assign delete = delete_first | (delete_q & is_fill(in_word0.kind) & is_fill(in_word1.kind));
  assign kept = delete_first ? in_word1 : in_word0;

  always_ff @(posedge rx_clk) begin
    if (!rx_srst_n) begin
      wr_last_fill <= 1'b0;
    end else if (al_valid) begin
      wr_last_fill <= is_fill(in_word1.kind);
    end
  end

  always_comb begin
    entry_ready = 1'b0;
    entry0 = in_word0;
    entry1 = in_word1;
    hold_valid_next = wr_hold_valid;
    hold_next = wr_hold;
    if (al_valid) begin
      if (!wr_hold_valid && !delete) begin
        entry_ready = 1'b1;
      end else if (!wr_hold_valid) begin
        hold_valid_next = 1'b1;
        hold_next = kept;
      end else if (delete) begin
        entry_ready = 1'b1;
        entry0 = wr_hold;
        entry1 = kept;
        hold_valid_next = 1'b0;
      end else begin
        entry_ready = 1'b1;
        entry0 = wr_hold;
        entry1 = in_word0;
        hold_next = in_word1;
      end
    end
  end

  assign accept = entry_ready & !full_q;
  assign wr_pointer_next = wr_pointer + POINTER_BITS'(accept);
  assign wr_level_next = wr_pointer_next - from_gray(rd_gray_seen);

  assign wr_clear = !wr_up & !wr_running;
  assign wr_arm = wr_up & !wr_gray[POINTER_BITS] & rx_srst_n & (wr_running | rd_gray_synced[POINTER_BITS]);
  assign wr_stay = wr_up & wr_gray[POINTER_BITS] & rx_srst_n & wr_running;

  always_ff @(posedge rx_clk) begin
    if (!rx_srst_n) begin
      wr_up <= 1'b0;
      lock_q <= 1'b0;
    end else begin
      if (wr_gray[POINTER_BITS]) begin
        wr_up <= wr_up & wr_running;
      end else begin
        wr_up <= wr_up | (rd_gray_synced == '0);
      end
      lock_q <= al_lock;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (wr_clear) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (wr_arm) begin
      wr_gray[POINTER_BITS] <= 1'b1;
    end else if (wr_stay) begin
      wr_pointer <= wr_pointer_next;
      wr_gray[POINTER_BITS-1:0] <= to_gray(wr_pointer);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!wr_stay) begin
      full_q <= 1'b0;
      delete_q <= 1'b0;
      overflow_q <= 1'b0;
      wr_hold_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      full_q <= (wr_level_next >= POINTER_BITS'(DEPTH));
      delete_q <= (wr_level_next >= POINTER_BITS'(DELETE_LEVEL));
      wr_hold_valid <= hold_valid_next;
      stage_valid <= accept;
      if (accept) begin
        overflow_q <= 1'b0;
      end else if (entry_ready && !(is_fill(entry0.kind) && is_fill(entry1.kind))) begin
        overflow_q <= 1'b1;
      end
    end
  end

  // After a lost entry the next one starts with an error word, so that a frame that
  // lost words is closed with a frame error instead of passing with a bad CRC.
  assign stored0 = overflow_q ? ERROR_WORD : entry0;

  always_ff @(posedge rx_clk) begin
    wr_hold <= hold_next;
    stage_index <= wr_pointer[POINTER_BITS-2:0];
    stage_entry <= {entry1, stored0};
  end

  // The store is written a cycle after the entry is accepted, to keep its write
  // enables off the acceptance logic. The pointer sent to the read side moves at
  // the same edge, so it never runs ahead of the store.
  always_ff @(posedge rx_clk) begin
    if (stage_valid) begin
      store[stage_index] <= stage_entry;
    end
  end

  // READ SIDE
  // Two words leave every cycle. A fill word is repeated while the store runs low,
  // and an error word stands in for a word not there. It must never be a fill word,
  // because the link reset would take it for the peer's IDLE. A fill word is
  // repeated only next to another, the last word out or the word after it, so a
  // pair split across two cycles counts too.
  word_t                   head0;
  word_t                   head1;
  logic                    available;
  logic                    pop;
  word_t                   out0;
  word_t                   out1;
  logic                    rd_hold_valid_next;
  word_t                   rd_hold_next;
  logic                    insert_held;     // repeat the held fill word
  logic                    insert_head;     // repeat the first fill word of the head entry
  logic [POINTER_BITS-1:0] rd_pointer_next;
  logic [POINTER_BITS-1:0] rd_level;
  logic                    rd_last_fill;    // word 1 of the last cycle out is a fill word

  // The head is read through the one-hot select, which keeps the read mux shallow
  // and its select fanout to one entry's width.
  always_comb begin
    {head1, head0} = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (rd_select[entry]) begin
        {head1, head0} = {head1, head0} | store[entry];
      end
    end
  end

  assign available = (wr_gray_seen != rd_gray[POINTER_BITS-1:0]);

  always_comb begin
    insert_held = rd_hold_valid & available & insert_q & is_fill(rd_hold.kind) & (rd_last_fill | is_fill(head0.kind));
    insert_head = !rd_hold_valid & available & insert_q & is_fill(head0.kind) & (rd_last_fill | is_fill(head1.kind));
    pop = available & !insert_held;

    if (rd_hold_valid) begin
      out0 = rd_hold;
    end else if (available) begin
      out0 = head0;
    end else begin
      out0 = ERROR_WORD;
    end

    if (insert_held) begin
      out1 = rd_hold;
    end else if (insert_head || (rd_hold_valid && available)) begin
      out1 = head0;
    end else if (available) begin
      out1 = head1;
    end else begin
      out1 = ERROR_WORD;
    end

    rd_hold_valid_next = rd_hold_valid;
    rd_hold_next = head1;
    if (insert_held || !available) begin
      rd_hold_valid_next = 1'b0;
    end else if (insert_head) begin
      rd_hold_valid_next = 1'b1;
    end
  end

  assign rd_pointer_next = rd_pointer + POINTER_BITS'(pop);

  // Taken before this cycle's pop, so it reads at most one entry high.
  assign rd_level = from_gray(wr_gray_seen) - rd_pointer;

  assign rd_clear = !rd_up & !rd_running;
  assign rd_arm = rd_up & !rd_gray[POINTER_BITS] & link_srst_n & (rd_running | wr_gray_synced[POINTER_BITS]);
  assign rd_stay = rd_up & rd_gray[POINTER_BITS] & link_srst_n & rd_running;

  always_ff @(posedge lclk) begin
    if (!link_srst_n) begin
      rd_up <= 1'b0;
    end else if (rd_gray[POINTER_BITS]) begin
      rd_up <= rd_up & rd_running;
    end else begin
      rd_up <= rd_up | (wr_gray_synced == '0);
    end
  end

  always_ff @(posedge lclk) begin
    if (rd_clear) begin
      rd_pointer <= '0;
      rd_select <= DEPTH'(1);
      rd_gray <= '0;
    end else if (rd_arm) begin
      rd_gray[POINTER_BITS] <= 1'b1;
    end else if (rd_stay) begin
      rd_pointer <= rd_pointer_next;
      if (pop) begin
        rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
      end
      rd_gray[POINTER_BITS-1:0] <= to_gray(rd_pointer_next);
    end
  end

  always_ff @(posedge lclk) begin
    if (!rd_stay) begin
      insert_q <= 1'b0;
      rd_hold_valid <= 1'b0;
      ew_valid <= 1'b0;
      ew_kind0 <= KIND_ERROR;
      ew_kind1 <= KIND_ERROR;
      ew_code0 <= '0;
      ew_code1 <= '0;
    end else begin
      insert_q <= (rd_level < POINTER_BITS'(INSERT_LEVEL));
      rd_hold_valid <= rd_hold_valid_next;
      ew_valid <= 1'b1;
      ew_kind0 <= out0.kind;
      ew_kind1 <= out1.kind;
      ew_code0 <= out0.code;
      ew_code1 <= out1.code;
    end
  end

  always_ff @(posedge lclk) begin
    rd_hold <= rd_hold_next;
    ew_data <= {out1.data, out0.data};
  end

  always_ff @(posedge lclk) begin
    if (!link_srst_n) begin
      rd_last_fill <= 1'b0;
    end else begin
      rd_last_fill <= is_fill(out1.kind);
    end
  end

endmodule
