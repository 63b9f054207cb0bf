// Asynchronous FIFO with pointers in a cyclic Gray code of length 2 x DEPTH.
module cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,                  // 6 to 12
  parameter logic [WIDTH-1:0] CLEAR_MASK = '0  // output bits that the read side's reset clears
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_srst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_empty,          // every word written has left, as this side sees it

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_srst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  // POINTER CODE
  // A pointer takes 2 x DEPTH positions, FIRST to LAST, sent as the reflected Gray
  // code of the position. The range is centred in the code space, so FIRST and LAST
  // differ only in the top bit and the wrap changes one bit like every other step.
  // Codes are XORed with the code of FIRST so that the cleared pointer sends zero,
  // the reset value of the synchronizers.
  localparam int CODE_BITS = $clog2(2 * DEPTH);
  localparam int FIRST = 2 ** (CODE_BITS - 1) - DEPTH;
  localparam int LAST = FIRST + 2 * DEPTH - 1;

  localparam logic [CODE_BITS-1:0] FIRST_POSITION = CODE_BITS'(FIRST);
  localparam logic [CODE_BITS-1:0] LAST_POSITION = CODE_BITS'(LAST);
  localparam logic [CODE_BITS-1:0] FAR_POSITION = CODE_BITS'(FIRST + DEPTH);
  localparam logic [CODE_BITS-1:0] FIRST_GRAY = CODE_BITS'(FIRST ^ (FIRST >> 1));

  function automatic logic [CODE_BITS-1:0] step(input logic [CODE_BITS-1:0] position);
    if (position == LAST_POSITION) begin
      return FIRST_POSITION;
    end
    return position + 1'b1;
  endfunction

  function automatic logic [CODE_BITS-1:0] code_of(input logic [CODE_BITS-1:0] position);
    return position ^ (position >> 1) ^ FIRST_GRAY;
  endfunction

  logic [WIDTH-1:0] store [DEPTH];

  // WRITE SIDE STATE
  logic                  wr_up;             // handshake bit, sent to the read side
  logic [CODE_BITS:0]    wr_code;           // armed bit over the pointer code, sent to the read side
  logic                  wr_running;        // rd_up as seen here
  logic [CODE_BITS-1:0]  wr_position;
  logic [CODE_BITS-1:0]  far_position;      // wr_position + DEPTH, the position that means full
  logic [CODE_BITS-1:0]  far_code;
  logic [CODE_BITS-1:0]  far_code_next;
  logic [DEPTH-1:0]      wr_select;         // one-hot entry to write next
  logic [CODE_BITS:0]    rd_code_seen;
  logic                  wr_ready_q;
  logic                  wr_empty_q;
  logic                  write;
  logic                  full_next;
  logic                  wr_clear;
  logic                  wr_arm;
  logic                  wr_stay;

  // READ SIDE STATE
  logic                  rd_up;
  logic [CODE_BITS:0]    rd_code;
  logic                  rd_running;        // wr_up as seen here
  logic [CODE_BITS-1:0]  rd_position;
  logic [DEPTH-1:0]      rd_select;         // one-hot entry to read next
  logic [CODE_BITS:0]    wr_code_seen;
  logic                  rd_valid_q;
  logic [WIDTH-1:0]      rd_data_q;
  logic [WIDTH-1:0]      head;
  logic                  load;
  logic                  rd_clear;
  logic                  rd_arm;
  logic                  rd_stay;

  // CROSSINGS
  // The synchronizers have no reset, so that a side in reset still sees the other
  // side as it is.
  sync_bit u_sync_rd_up (
    .clk    (wr_clk),
    .srst_n (1'b1),
    .d      (rd_up),
    .q      (wr_running)
  );

  sync_bus #(
    .WIDTH (CODE_BITS + 1)
  ) u_sync_rd_code (
    .clk    (wr_clk),
    .srst_n (1'b1),
    .d      (rd_code),
    .q      (rd_code_seen)
  );

  sync_bit u_sync_wr_up (
    .clk    (rd_clk),
    .srst_n (1'b1),
    .d      (wr_up),
    .q      (rd_running)
  );

  sync_bus #(
    .WIDTH (CODE_BITS + 1)
  ) u_sync_wr_code (
    .clk    (rd_clk),
    .srst_n (1'b1),
    .d      (wr_code),
    .q      (wr_code_seen)
  );

  // RESTART HANDSHAKE
  // Each side steps {up, armed} one bit at a time through run (11), stop (01), clear
  // (00) and ready (10). A side stops on its reset or when the other side's up falls,
  // and clears its pointer only once it sees the other side's up low, so that no side
  // in run sees the jump. It leaves clear once it sees the other side's cleared code,
  // and runs once the other side is seen past clear. A reset in ready steps back to
  // clear, and its minimum length lets the other side see that step before it ends.
  assign wr_clear = !wr_up & !wr_running;
  assign wr_arm = wr_up & !wr_code[CODE_BITS] & wr_srst_n & (wr_running | rd_code_seen[CODE_BITS]);
  assign wr_stay = wr_up & wr_code[CODE_BITS] & wr_srst_n & wr_running;

  // WRITE SIDE
  assign write = wr_valid & wr_ready_q & wr_srst_n;

  // The ready flop looks one write ahead. The far position after this edge is full
  // when it meets the read pointer as last seen, which can only be late, never early.
  assign full_next = write ? (far_code_next == rd_code_seen[CODE_BITS-1:0])
                           : (far_code == rd_code_seen[CODE_BITS-1:0]);

  always_ff @(posedge wr_clk) begin
    if (!wr_srst_n) begin
      wr_up <= 1'b0;
    end else if (wr_code[CODE_BITS]) begin
      wr_up <= wr_up & wr_running;
    end else begin
      wr_up <= wr_up | (rd_code_seen == '0);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_position <= FIRST_POSITION;
      wr_code <= '0;
      far_position <= FAR_POSITION;
      far_code <= code_of(FAR_POSITION);
      far_code_next <= code_of(step(FAR_POSITION));
      wr_select <= DEPTH'(1);
    end else if (wr_arm) begin
      wr_code[CODE_BITS] <= 1'b1;
    end else if (write) begin
      wr_position <= step(wr_position);
      wr_code[CODE_BITS-1:0] <= code_of(step(wr_position));
      far_position <= step(far_position);
      far_code <= far_code_next;
      far_code_next <= code_of(step(step(far_position)));
      wr_select <= {wr_select[DEPTH-2:0], wr_select[DEPTH-1]};
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_ready_q <= (wr_arm | wr_stay) & !full_next;
  end

  always_ff @(posedge wr_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write && wr_select[entry]) begin
        store[entry] <= wr_data;
      end
    end
  end

  assign wr_ready = wr_ready_q;

  // EMPTY AS THE WRITE SIDE SEES IT
  // The flop takes the pointers before this edge, so a write in the same cycle
  // clears it. The read pointer seen only moves toward the write pointer, so the
  // flag is at worst one cycle late to rise and never late to fall.
  always_ff @(posedge wr_clk) begin
    if (!wr_srst_n) begin
      wr_empty_q <= 1'b1;
    end else begin
      wr_empty_q <= (wr_code[CODE_BITS-1:0] == rd_code_seen[CODE_BITS-1:0]) & !write;
    end
  end

  assign wr_empty = wr_empty_q;

  // READ SIDE
  assign rd_clear = !rd_up & !rd_running;
  assign rd_arm = rd_up & !rd_code[CODE_BITS] & rd_srst_n & (rd_running | wr_code_seen[CODE_BITS]);
  assign rd_stay = rd_up & rd_code[CODE_BITS] & rd_srst_n & rd_running;

  assign load = rd_stay & (wr_code_seen[CODE_BITS-1:0] != rd_code[CODE_BITS-1:0]) & (!rd_valid_q | rd_ready);

  always_ff @(posedge rd_clk) begin
    if (!rd_srst_n) begin
      rd_up <= 1'b0;
    end else if (rd_code[CODE_BITS]) begin
      rd_up <= rd_up & rd_running;
    end else begin
      rd_up <= rd_up | (wr_code_seen == '0);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_position <= FIRST_POSITION;
      rd_code <= '0;
      rd_select <= DEPTH'(1);
    end else if (rd_arm) begin
      rd_code[CODE_BITS] <= 1'b1;
    end else if (load) begin
      rd_position <= step(rd_position);
      rd_code[CODE_BITS-1:0] <= code_of(step(rd_position));
      rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_stay) begin
      rd_valid_q <= 1'b0;
    end else if (load) begin
      rd_valid_q <= 1'b1;
    end else if (rd_ready) begin
      rd_valid_q <= 1'b0;
    end
  end

  // Words are read only behind a synchronized pointer, so the store is stable here.
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (rd_select[entry]) begin
        head = head | store[entry];
      end
    end
  end

  // Marker bits are cleared in reset, so that no control output is unknown
  // before the first word.
  always_ff @(posedge rd_clk) begin
    if (!rd_srst_n) begin
      rd_data_q <= rd_data_q & ~CLEAR_MASK;
    end else if (load) begin
      rd_data_q <= head;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = rd_data_q;

endmodule
