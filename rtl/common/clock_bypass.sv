// Test bypass: scan_clk replaces the functional clock while test_mode is high.
module clock_bypass (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx2_ASAP7_75t_SL u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
