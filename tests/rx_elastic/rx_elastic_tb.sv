module rx_elastic_tb;
  import fcle_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_PS = 40000;          // shortest reset of the specification
  localparam int EPISODES = 100;            // resets of one side per clock pair and skew

  // CLOCKS AND RESETS
  int   rx_half;
  int   link_half;
  logic rx_clk;
  logic lclk;
  logic rx_arst_n;
  logic link_arst_n;
  logic rx_srst_n;
  logic link_srst_n;

  always begin
    #(rx_half);
    rx_clk = ~rx_clk;
  end

  always begin
    #(link_half);
    lclk = ~lclk;
  end

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .arst_n    (rx_arst_n),
    .test_mode (1'b0),
    .srst_n    (rx_srst_n)
  );

  reset_sync u_link_reset (
    .clk       (lclk),
    .arst_n    (link_arst_n),
    .test_mode (1'b0),
    .srst_n    (link_srst_n)
  );

  // DEVICE UNDER TEST
  logic        al_valid;
  logic [63:0] al_data;
  logic [3:0]  al_kind0;
  logic [3:0]  al_kind1;
  logic        ew_valid;
  logic [63:0] ew_data;
  logic [3:0]  ew_kind0;
  logic [3:0]  ew_kind1;
  logic [1:0]  ew_code0;
  logic [1:0]  ew_code1;
  logic        ew_lock;

  rx_elastic dut (
    .rx_clk      (rx_clk),
    .rx_srst_n   (rx_srst_n),
    .al_valid    (al_valid),
    .al_data     (al_data),
    .al_kind0    (al_kind0),
    .al_kind1    (al_kind1),
    .al_code0    (2'd0),
    .al_code1    (2'd0),
    .al_lock     (1'b1),
    .lclk        (lclk),
    .link_srst_n (link_srst_n),
    .ew_valid    (ew_valid),
    .ew_data     (ew_data),
    .ew_kind0    (ew_kind0),
    .ew_kind1    (ew_kind1),
    .ew_code0    (ew_code0),
    .ew_code1    (ew_code1),
    .ew_lock     (ew_lock)
  );

  // SOURCE
  // Data words carry a sequence number. Every fourth cycle on average carries two
  // IDLEs, which the store may delete or repeat, and cycles without words let the
  // store run empty.
  int     next_seq;
  int     last_seq;
  int     data_words;
  int     errors;
  int     resets;
  longint last_release;                     // latest release of either synchronous reset
  longint last_data_time;

  int     valid_percent;
  int     taken_before;                     // first data word sampled at the previous edge, or 0
  logic   rx_srst_before;
  bit     cancelled [int];                  // words staged in the write side's last cycle before a reset

  // The write side commits a word a cycle after it takes it. Words taken at the last
  // edge before its reset are never committed, so they must never come out.
  always @(posedge rx_clk) begin
    if (!rx_srst_n && rx_srst_before && taken_before != 0) begin
      cancelled[taken_before] = 1'b1;
      cancelled[taken_before + 1] = 1'b1;
    end
    rx_srst_before = rx_srst_n;
    taken_before = (al_valid && al_kind0 == KIND_DATA) ? int'(al_data[31:0]) : 0;
  end

  always @(posedge rx_clk) begin
    automatic logic valid = ($urandom_range(99) < valid_percent);
    al_valid <= valid;
    if ($urandom_range(3) == 0) begin
      al_kind0 <= KIND_IDLE;
      al_kind1 <= KIND_IDLE;
      al_data <= '0;
    end else begin
      al_kind0 <= KIND_DATA;
      al_kind1 <= KIND_DATA;
      al_data <= {next_seq + 32'd1, next_seq};
      if (valid) begin
        next_seq <= next_seq + 2;
      end
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    $error("%s", message);
  endtask

  // SINK
  // A data word may follow the last one only with a higher number, and only with the
  // next number unless a reset ended in between.
  task automatic check_word(input logic [3:0] kind, input logic [31:0] data);
    if (kind == KIND_DATA) begin
      data_words++;
      if (cancelled.exists(int'(data))) begin
        fail($sformatf("data word %0d was not committed before the write side's reset and was read", data));
      end
      if (int'(data) <= last_seq) begin
        fail($sformatf("data word %0d after %0d: read before", data, last_seq));
      end else if (int'(data) != last_seq + 1 && last_data_time > last_release) begin
        fail($sformatf("data word %0d after %0d without a reset", data, last_seq));
      end
      last_seq = int'(data);
      last_data_time = $time;
    end
  endtask

  always @(posedge rx_srst_n or posedge link_srst_n) begin
    last_release = $time;
  end

  always @(posedge lclk) begin
    if (ew_valid) begin
      check_word(ew_kind0, ew_data[31:0]);
      check_word(ew_kind1, ew_data[63:32]);
    end
  end

  // SEQUENCE
  task automatic reset_sides(input bit rx_side, input bit link_side);
    #(1 + $urandom_range(2998));
    if (rx_side) begin
      rx_arst_n = 1'b0;
    end
    if (link_side) begin
      link_arst_n = 1'b0;
    end
    #(RESET_PS);
    rx_arst_n = 1'b1;
    link_arst_n = 1'b1;
  endtask

  task automatic run_skewed(input int rx_period, input int link_period, input int bit_delay, input int bus_delay);
    int side;
    sync_skew::bit_delay = bit_delay;
    sync_skew::bus_delay = bus_delay;
    rx_half = rx_period / 2;
    link_half = link_period / 2;
    reset_sides(1'b1, 1'b1);
    for (int episode = 0; episode < EPISODES; episode++) begin
      valid_percent = $urandom_range(30, 90);
      #(100000 + $urandom_range(200000));
      side = $urandom_range(1);
      reset_sides(side == 0, side == 1);
      resets++;
      if ($urandom_range(3) == 0) begin
        #(1 + $urandom_range(30000));
        side = $urandom_range(1);
        reset_sides(side == 0, side == 1);
        resets++;
      end
    end
    #300000;
    sync_skew::bit_delay = 0;
    sync_skew::bus_delay = 0;
  endtask

  initial begin
    rx_half = 588;
    link_half = 588;
    valid_percent = 100;
    taken_before = 0;
    rx_srst_before = 1'b0;
    rx_clk = 1'b0;
    lclk = 1'b0;
    rx_arst_n = 1'b0;
    link_arst_n = 1'b0;
    al_valid = 1'b0;
    al_data = '0;
    al_kind0 = KIND_IDLE;
    al_kind1 = KIND_IDLE;
    next_seq = 1;
    last_seq = 0;
    data_words = 0;
    errors = 0;
    resets = 0;
    last_release = 0;
    last_data_time = 0;

    for (int delay = 0; delay < 2; delay++) begin
      run_skewed(1176, 1178, delay == 0 ? 50 : 300, 0);
      run_skewed(2352, 2356, delay == 0 ? 50 : 300, 0);
      run_skewed(1178, 1176, 0, delay == 0 ? 50 : 300);
      run_skewed(2356, 2352, 0, delay == 0 ? 50 : 300);
    end

    $display("%0d data words delivered, %0d resets of one side with skewed synchronizers", data_words, resets);
    if (resets < 800) begin
      fail("too few resets of one side");
    end
    if (data_words < 50000) begin
      fail("too few data words delivered");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
