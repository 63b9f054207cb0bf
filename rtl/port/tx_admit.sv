// Admission of txq frames into the transmit FIFO, only as far as the link can send them.
module tx_admit (
  // CORE SIDE (core_clk)
  input  logic       core_clk,
  input  logic       core_srst_n,
  input  logic       txq_valid,
  input  logic       txq_eof,
  output logic       txq_ready,
  input  logic       fifo_ready,            // write side of the transmit FIFO
  output logic       fifo_valid,

  // LINE SIDE (lclk)
  input  logic       lclk,
  input  logic       link_srst_n,
  input  logic       link_active,
  input  logic       credit_ok,
  input  logic [7:0] credit_available,      // LOGIN less BB_Credit_CNT
  input  logic       frame_start
);

  // The line side grants frames by stepping a Gray count, and the core side spends a grant by
  // stepping its own count as it takes a frame's first beat. At most two grants are out whose frame
  // has not started, which covers the round trip through both crossings at line rate, and never
  // more than LOGIN less BB_Credit_CNT, so every granted frame finds credit at its SOF. A grant
  // can't be taken back, so the core side spends it only while it sees the link active with credit.
  localparam logic [1:0] GRANT_LIMIT = 2'd2;

  function automatic logic [1:0] next_code(input logic [1:0] code);
    return {code[0], !code[1]};
  endfunction

  function automatic logic [1:0] binary(input logic [1:0] code);
    return {code[1], code[1] ^ code[0]};
  endfunction

  logic [1:0] grant;                        // Gray count of grants given
  logic [1:0] used;                         // Gray count of grants spent
  logic [1:0] grant_seen;                   // in core_clk
  logic [1:0] used_seen;                    // in lclk
  logic       open;                         // link active with credit
  logic       open_seen;

  // CORE SIDE
  logic       at_first;                     // the next beat on txq starts a frame
  logic       admit;
  logic       pass;
  logic       take;
  logic       take_first;
  logic [1:0] used_next;

  sync_bus #(
    .WIDTH (2)
  ) u_grant_sync (
    .clk    (core_clk),
    .srst_n (core_srst_n),
    .d      (grant),
    .q      (grant_seen)
  );

  sync_bit u_open_sync (
    .clk    (core_clk),
    .srst_n (core_srst_n),
    .d      (open),
    .q      (open_seen)
  );

  // Only registers reach txq_ready, so the port keeps no path from txq_valid to it.
  assign pass = !at_first || admit;
  assign txq_ready = fifo_ready && pass;
  assign fifo_valid = txq_valid && pass;
  assign take = txq_valid && txq_ready;
  assign take_first = take && at_first;
  assign used_next = take_first ? next_code(used) : used;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      at_first <= 1'b1;
      used <= 2'd0;
      admit <= 1'b0;
    end else begin
      if (take) begin
        at_first <= txq_eof;
      end
      used <= used_next;
      admit <= open_seen && (grant_seen != used_next);
    end
  end

  // LINE SIDE
  // grant and the used count's synchronizer are kept through link_rst_n, because the core side keeps
  // the grants that it has not spent and may spend them once the link is active again. Both follow
  // the core side's reset alone, which clears used and every grant with it.
  logic       core_running;                 // core_srst_n in lclk, kept through link_rst_n
  logic [1:0] started;                      // Gray count of spent grants whose frame has started
  logic [1:0] outstanding;                  // grants given whose frame has not started
  logic       give;

  sync_bit u_core_sync (
    .clk    (lclk),
    .srst_n (1'b1),
    .d      (core_srst_n),
    .q      (core_running)
  );

  sync_bus #(
    .WIDTH (2)
  ) u_used_sync (
    .clk    (lclk),
    .srst_n (1'b1),
    .d      (used),
    .q      (used_seen)
  );

  assign outstanding = binary(grant) - binary(started);
  assign give = link_srst_n && core_running && link_active && (outstanding < GRANT_LIMIT)
                && (credit_available > {6'd0, outstanding});

  always_ff @(posedge lclk) begin
    if (!core_running) begin
      grant <= 2'd0;
    end else if (give) begin
      grant <= next_code(grant);
    end
  end

  // A reset of either side empties the transmit FIFO, so every spent grant then counts as started.
  // A start with no spent grant behind it is a frame left at the framer's head across a core reset,
  // and counts for nothing.
  always_ff @(posedge lclk) begin
    if (!link_srst_n || !core_running) begin
      started <= used_seen;
    end else if (frame_start && started != used_seen) begin
      started <= next_code(started);
    end
  end

  always_ff @(posedge lclk) begin
    if (!link_srst_n || !core_running) begin
      open <= 1'b0;
    end else begin
      open <= link_active && credit_ok;
    end
  end

endmodule
