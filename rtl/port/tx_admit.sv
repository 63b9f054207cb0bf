// Admission of txq frames into the transmit FIFO, one at a time and only while the link can send them.
module tx_admit (
  // CORE SIDE (core_clk)
  input  logic core_clk,
  input  logic core_srst_n,
  input  logic txq_valid,
  input  logic txq_eof,
  output logic txq_ready,
  input  logic fifo_ready,                  // write side of the transmit FIFO
  output logic fifo_valid,

  // LINE SIDE (lclk)
  input  logic lclk,
  input  logic link_srst_n,
  input  logic core_ok,                     // core_srst_n as seen in lclk
  input  logic link_active,
  input  logic credit_ok,
  input  logic frame_start
);

  // The line side gives one grant at a time by toggling grant, and the core side spends it by
  // toggling used as it takes a frame's first beat. A new grant waits until the framer has started
  // the last grant's frame, so that credit_ok already counts that frame. A grant can't be taken
  // back, so the core side spends it only while it sees the link active with credit.
  logic grant;
  logic used;
  logic grant_seen;                         // in core_clk
  logic used_seen;                          // in lclk
  logic open;                               // link active with credit
  logic open_seen;

  // CORE SIDE
  logic at_first;                           // the next beat on txq starts a frame
  logic admit;
  logic pass;
  logic take;
  logic take_first;

  sync_bit u_grant_sync (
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

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      at_first <= 1'b1;
      used <= 1'b0;
      admit <= 1'b0;
    end else begin
      if (take) begin
        at_first <= txq_eof;
      end
      if (take_first) begin
        used <= !used;
      end
      admit <= open_seen && (grant_seen != (used ^ take_first));
    end
  end

  // LINE SIDE
  // A link reset clears grant, which leaves the core side holding a grant when used was high. That
  // grant is marked pending while the link is down, as if this side had just given it.
  logic home;                               // the last grant has been spent, as seen here
  logic pending;                            // a grant whose frame has not started

  sync_bit u_used_sync (
    .clk    (lclk),
    .srst_n (link_srst_n),
    .d      (used),
    .q      (used_seen)
  );

  assign home = (grant == used_seen);

  always_ff @(posedge lclk) begin
    if (!link_srst_n || !core_ok) begin
      grant <= used_seen;
      pending <= 1'b0;
      open <= 1'b0;
    end else begin
      open <= link_active && credit_ok;
      if (home && !pending && link_active && credit_ok && !frame_start) begin
        grant <= !grant;
        pending <= 1'b1;
      end else if (frame_start) begin
        pending <= 1'b0;
      end else if (!home && !link_active) begin
        pending <= 1'b1;
      end
    end
  end

endmodule
