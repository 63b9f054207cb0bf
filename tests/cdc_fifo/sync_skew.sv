package sync_skew;
  int bit_delay = 0;                        // ps on every sync_bit path (the up bits)
  int bus_delay = 0;                        // ps on every sync_bus path (the pointer codes)
endpackage

module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic srst_n,
  input  logic d,
  output logic q
);

  logic path;
  logic stage1;
  logic stage2;

  initial path = d;

  // Each change is carried on after the delay, in order, as on a wire.
  always @(d) begin
    if (sync_skew::bit_delay == 0) begin
      path <= d;
    end else begin
      fork
        automatic logic value = d;
        begin
          #(sync_skew::bit_delay);
          path <= value;
        end
      join_none
    end
  end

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
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  initial path = d;

  // Each change is carried on after the delay, in order, as on a wire.
  always @(d) begin
    if (sync_skew::bus_delay == 0) begin
      path <= d;
    end else begin
      fork
        automatic logic [WIDTH-1:0] value = d;
        begin
          #(sync_skew::bus_delay);
          path <= value;
        end
      join_none
    end
  end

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
