module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic srst_n,
  input  logic d,
  output logic q
);

  logic path;

  sync_path #(.WIDTH(1)) u_path (.d(d), .q(path));

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= path;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule

module sync_bus #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             srst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] path;

  sync_path #(.WIDTH(WIDTH)) u_path (.d(d), .q(path));

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= path;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule

// Each bit takes a new value of d after 0 to LAG formal steps, chosen freely, so the
// bits of one bus and the paths of two buses arrive in any order within that bound.
module sync_path #(
  parameter int WIDTH = 1,
  parameter int LAG = `FORMAL_LAG
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* anyseq *) logic [WIDTH-1:0] late;

  logic [WIDTH-1:0] held;
  logic [$clog2(LAG + 1)-1:0] age [WIDTH];

  always_ff @(posedge $root.cdc_fifo_formal.formal_clock) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (held[bit_index] == d[bit_index]) begin
        age[bit_index] <= '0;
      end else if (late[bit_index] && age[bit_index] < LAG) begin
        age[bit_index] <= age[bit_index] + 1'b1;
      end else begin
        held[bit_index] <= d[bit_index];
        age[bit_index] <= '0;
      end
    end
  end

  assign q = held;

endmodule
