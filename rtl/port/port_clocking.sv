// Glitch-free lclk64/lclk32 mux and the test bypasses of the port clocks.
module port_clocking (
  input  logic lclk64,
  input  logic lclk32,
  input  logic rx_clk,
  input  logic scan_clk,
  input  logic test_mode,

  input  logic link_rst_n,                  // asynchronous
  input  logic link_srst_n,                 // lclk domain, from the port's synchronizer
  input  logic speed,                       // CTRL speed bit, lclk domain

  output logic lclk,
  output logic rx_clk_root,
  output logic speed_in_use                 // lclk domain, 1 while lclk runs from lclk32
);

  // CLOCKS OF THE ENABLE SYNCHRONIZERS
  // The synchronizers run on bypassed copies of lclk64 and lclk32, so that
  // scan_clk shifts them in scan like every other register. The gates themselves
  // stay on the raw clocks, since the bypass after the OR replaces their output.
  logic sync_clk64;
  logic sync_clk32;

  clock_bypass u_sync64_bypass (
    .clk       (lclk64),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (sync_clk64)
  );

  clock_bypass u_sync32_bypass (
    .clk       (lclk32),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (sync_clk32)
  );

  // RESET OF THE LCLK32 ENABLE
  logic reset32_n;

  reset_sync u_reset32 (
    .clk       (sync_clk32),
    .arst_n    (link_rst_n),
    .test_mode (test_mode),
    .srst_n    (reset32_n)
  );

  // SELECT REGISTER
  // speed_select follows CTRL only while both gate states, as seen in lclk, agree
  // with it, so a second change waits until the first is complete. While the
  // link reset is asserted the select is forced to lclk64. lclk is stopped
  // during a switch, and a synchronous reset alone could not clear speed_select
  // then.
  logic speed_select;
  logic select32;
  logic running64;
  logic running32;
  logic settled;

  assign settled = (running32 == speed_select) & (running64 != speed_select);

  always_ff @(posedge lclk) begin
    if (!link_srst_n) begin
      speed_select <= 1'b0;
    end else if (settled) begin
      speed_select <= speed;
    end
  end

  // The force takes link_rst_n itself as well as its lclk copy. At power-up both
  // gates can start closed with speed_select and the lclk synchronizer high, and
  // only the input reset can then restart lclk so that its domain is cleared.
  assign select32 = speed_select & link_srst_n & link_rst_n;

  // GATE ENABLES
  // Each gate opens only after the other gate's enable is seen low in its own
  // clock (break before make). The link reset clears the lclk32 enable alone
  // and the lclk64 enable follows the handshake, so lclk moves to lclk64 and
  // keeps running through the reset. Clearing both would stop lclk and leave
  // the lclk domain unreset until the reset ends.
  logic enable64;
  logic enable32;

  sync_bit u_enable64_sync (
    .clk    (sync_clk64),
    .srst_n (1'b1),
    .d      (!select32 & !enable32),
    .q      (enable64)
  );

  sync_bit u_enable32_sync (
    .clk    (sync_clk32),
    .srst_n (reset32_n),
    .d      (select32 & !enable64),
    .q      (enable32)
  );

  // MUX AND BYPASS
  logic gated64;
  logic gated32;
  logic muxed_clk;

  clock_gate u_gate64 (
    .clk         (lclk64),
    .enable      (enable64),
    .test_enable (1'b0),
    .gclk        (gated64)
  );

  clock_gate u_gate32 (
    .clk         (lclk32),
    .enable      (enable32),
    .test_enable (1'b0),
    .gclk        (gated32)
  );

  clock_or u_mux (
    .clk_a (gated64),
    .clk_b (gated32),
    .clk   (muxed_clk)
  );

  clock_bypass u_lclk_bypass (
    .clk       (muxed_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lclk)
  );

  clock_bypass u_rx_bypass (
    .clk       (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk_root)
  );

  // GATE STATE SEEN IN LCLK
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_running64_sync (
    .clk    (lclk),
    .srst_n (link_srst_n),
    .d      (enable64),
    .q      (running64)
  );

  sync_bit u_running32_sync (
    .clk    (lclk),
    .srst_n (link_srst_n),
    .d      (enable32),
    .q      (running32)
  );

  assign speed_in_use = running32;

endmodule
