// OR of two gated clocks, the output stage of a glitch-free clock mux.
module clock_or (
  input  logic clk_a,
  input  logic clk_b,
  output logic clk
);

  OR2x2_ASAP7_75t_SL u_or (
    .A (clk_a),
    .B (clk_b),
    .Y (clk)
  );

endmodule
