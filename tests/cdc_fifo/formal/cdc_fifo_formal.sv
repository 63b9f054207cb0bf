module cdc_fifo_formal #(
  parameter int DEPTH = 6,
  parameter int HALF_MIN = 2,               // formal steps per clock phase
  parameter int HALF_MAX = 4,
  parameter int RESET_EDGES = 8,            // edges of each clock that a reset lasts at least
  parameter int SETTLE_STEPS = 100          // steps after both resets end by which both sides run
) (
  input logic wr_tick,
  input logic rd_tick,
  input logic wr_valid_next,
  input logic rd_ready_next,
  input logic wr_reset_request,
  input logic rd_reset_request,
  input logic formal_clock
);

  // CLOCKS
  logic       wr_clk = 1'b0;
  logic       rd_clk = 1'b0;
  logic [2:0] wr_phase_steps = '0;
  logic [2:0] rd_phase_steps = '0;

  logic       wr_toggle;
  logic       rd_toggle;
  logic       wr_rise_next;                 // wr_clk rises at the next step
  logic       rd_rise_next;

  assign wr_toggle = (wr_tick && wr_phase_steps >= 3'(HALF_MIN - 1)) || wr_phase_steps == 3'(HALF_MAX - 1);
  assign rd_toggle = (rd_tick && rd_phase_steps >= 3'(HALF_MIN - 1)) || rd_phase_steps == 3'(HALF_MAX - 1);
  assign wr_rise_next = !wr_clk && wr_toggle;
  assign rd_rise_next = !rd_clk && rd_toggle;

  always_ff @(posedge formal_clock) begin
    if (wr_toggle) begin
      wr_clk <= !wr_clk;
      wr_phase_steps <= '0;
    end else begin
      wr_phase_steps <= wr_phase_steps + 1'b1;
    end
    if (rd_toggle) begin
      rd_clk <= !rd_clk;
      rd_phase_steps <= '0;
    end else begin
      rd_phase_steps <= rd_phase_steps + 1'b1;
    end
  end

  // RESETS
  // Both start asserted. A reset ends only after RESET_EDGES rising edges of each clock.
  logic       wr_srst_n = 1'b0;
  logic       rd_srst_n = 1'b0;
  logic [3:0] wr_reset_wr_edges = '0;
  logic [3:0] wr_reset_rd_edges = '0;
  logic [3:0] rd_reset_wr_edges = '0;
  logic [3:0] rd_reset_rd_edges = '0;
  logic       wr_clk_before = 1'b0;
  logic       rd_clk_before = 1'b0;
  logic       wr_rise;
  logic       rd_rise;

  assign wr_rise = wr_clk & !wr_clk_before;
  assign rd_rise = rd_clk & !rd_clk_before;

  always_ff @(posedge formal_clock) begin
    wr_clk_before <= wr_clk;
    rd_clk_before <= rd_clk;
    if (wr_srst_n) begin
      wr_reset_wr_edges <= '0;
      wr_reset_rd_edges <= '0;
    end else begin
      if (wr_rise && wr_reset_wr_edges != 4'hf) wr_reset_wr_edges <= wr_reset_wr_edges + 1'b1;
      if (rd_rise && wr_reset_rd_edges != 4'hf) wr_reset_rd_edges <= wr_reset_rd_edges + 1'b1;
    end
    if (rd_srst_n) begin
      rd_reset_wr_edges <= '0;
      rd_reset_rd_edges <= '0;
    end else begin
      if (wr_rise && rd_reset_wr_edges != 4'hf) rd_reset_wr_edges <= rd_reset_wr_edges + 1'b1;
      if (rd_rise && rd_reset_rd_edges != 4'hf) rd_reset_rd_edges <= rd_reset_rd_edges + 1'b1;
    end
  end

  // Inputs move on falling edges, away from the sampling edges.
  logic wr_valid = 1'b0;
  logic rd_ready = 1'b0;

  always_ff @(negedge wr_clk) begin
    wr_valid <= wr_valid_next;
    if (wr_reset_request) begin
      wr_srst_n <= 1'b0;
    end else if (wr_reset_wr_edges >= 4'(RESET_EDGES) && wr_reset_rd_edges >= 4'(RESET_EDGES)) begin
      wr_srst_n <= 1'b1;
    end
  end

  always_ff @(negedge rd_clk) begin
    rd_ready <= rd_ready_next;
    if (rd_reset_request) begin
      rd_srst_n <= 1'b0;
    end else if (rd_reset_wr_edges >= 4'(RESET_EDGES) && rd_reset_rd_edges >= 4'(RESET_EDGES)) begin
      rd_srst_n <= 1'b1;
    end
  end

  // DEVICE UNDER TEST
  logic wr_ready;
  logic wr_empty;
  logic rd_valid;
  logic rd_data;

  cdc_fifo #(
    .WIDTH (1),
    .DEPTH (DEPTH)
  ) dut (
    .wr_clk    (wr_clk),
    .wr_srst_n (wr_srst_n),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_data   (1'b0),
    .wr_empty  (wr_empty),
    .rd_clk    (rd_clk),
    .rd_srst_n (rd_srst_n),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data)
  );

  // RECORD OF THE STORE
  // An entry is fresh from its write until it is loaded or the write pointer is
  // cleared, and only a fresh entry may be loaded. The record moves at the steps
  // where the FIFO's clocks rise and takes the same values as the FIFO's flops.
  logic [DEPTH-1:0] fresh = '0;
  logic [DEPTH-1:0] fresh_after_load;

  always_comb begin
    fresh_after_load = fresh;
    if (rd_rise_next && dut.load) begin
      fresh_after_load = fresh & ~dut.rd_select;
    end
  end

  always_ff @(posedge formal_clock) begin
`ifndef FORMAL_RESTART_ONLY
    if (rd_rise_next && dut.load) begin
      assert ((fresh & dut.rd_select) != '0);
    end
`endif
    if (wr_rise_next && dut.wr_clear) begin
      fresh <= '0;
    end else if (wr_rise_next && dut.write) begin
      fresh <= fresh_after_load | dut.wr_select;
    end else begin
      fresh <= fresh_after_load;
    end
  end

  // RESTART
  // Once both resets have ended and stayed so for SETTLE_STEPS, both sides run.
  logic [7:0] settle_steps = '0;
  logic       both_running;

  assign both_running = dut.wr_up & dut.wr_code[dut.CODE_BITS] & dut.rd_up & dut.rd_code[dut.CODE_BITS];

  always_ff @(posedge formal_clock) begin
    if (!wr_srst_n || !rd_srst_n) begin
      settle_steps <= '0;
    end else if (settle_steps != 8'hff) begin
      settle_steps <= settle_steps + 1'b1;
    end
`ifndef FORMAL_WORDS_ONLY
    if (settle_steps >= 8'(SETTLE_STEPS)) begin
      assert (both_running);
    end
`endif
  end

endmodule
