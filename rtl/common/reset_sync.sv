// Reset synchronizer: asserts at once, releases two clock edges after the input does.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic srst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift and capture must not see a reset that the tester can't control.
  assign srst_n = stage2 | test_mode;

endmodule
