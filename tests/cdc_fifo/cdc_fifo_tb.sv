module cdc_fifo_tb #(
  parameter int DEPTH = 6
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WIDTH = 48;
  localparam int RESET_PS = 40000;          // shortest reset of the specification
  localparam int WARMUP_CYCLES = 40;
  localparam int RATE_CYCLES = 2000;
  localparam int EPISODES = 40;
  localparam int SKEWED_EPISODES = 80;      // resets of one side per clock pair and skew

  typedef struct {
    int     seq;
    longint written;
    bit     in_reset;                       // taken while the write side's reset was asserted
  } entry_t;

  // CLOCKS AND RESETS
  int   wr_half;
  int   rd_half;
  logic wr_clk;
  logic rd_clk;
  logic wr_arst_n;
  logic rd_arst_n;
  logic wr_srst_n;
  logic rd_srst_n;

  always begin
    #(wr_half);
    wr_clk = ~wr_clk;
  end

  always begin
    #(rd_half);
    rd_clk = ~rd_clk;
  end

  reset_sync u_wr_reset (
    .clk       (wr_clk),
    .arst_n    (wr_arst_n),
    .test_mode (1'b0),
    .srst_n    (wr_srst_n)
  );

  reset_sync u_rd_reset (
    .clk       (rd_clk),
    .arst_n    (rd_arst_n),
    .test_mode (1'b0),
    .srst_n    (rd_srst_n)
  );

  // DEVICE UNDER TEST
  logic             wr_valid;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data;
  logic             wr_empty;
  logic             rd_valid;
  logic             rd_ready;
  logic [WIDTH-1:0] rd_data;

  cdc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .wr_clk    (wr_clk),
    .wr_srst_n (wr_srst_n),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_data   (wr_data),
    .wr_empty  (wr_empty),
    .rd_clk    (rd_clk),
    .rd_srst_n (rd_srst_n),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data)
  );

  // SCOREBOARD STATE
  int     write_percent;                    // chance of a new word in a write cycle
  int     read_percent;                     // chance of rd_ready in a read cycle
  int     next_seq;
  int     last_read_seq;
  int     writes;
  int     reads;
  int     lost;
  int     errors;
  longint wr_assert_time;
  longint rd_assert_time;
  longint last_release;                     // latest rise of either synchronous reset
  longint fence;                            // assertion time of the latest reset that ended
  entry_t pending[$];
  logic   wr_srst_before;                   // reset as sampled at the previous edge
  logic   rd_srst_before;
  int     loaded_seq;                       // newest word moved out of the store
  int     cleared_seq;                      // words below may be lost to a reset
  int     settled_cycles;                   // write cycles since the newest word left the store
  int     empty_checks;
  int     single_resets;

  function automatic logic [WIDTH-1:0] payload(input int seq);
    return {seq[15:0] ^ 16'h5A3C, seq};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL depth %0d at %0t ps: %s", DEPTH, $time, message);
    $error("%s", message);
  endtask

  // WRITER
  // A word offered stays offered until taken, across resets too, so the first
  // cycle after each reset is always tried.
  always @(posedge wr_clk) begin
    check_empty();
    if (wr_valid && wr_ready) begin
      record_write();
    end
    if (!wr_srst_n && !wr_srst_before && wr_ready) begin
      fail("wr_ready high in write reset");
    end
    wr_srst_before <= wr_srst_n;
    if (!(wr_valid && !wr_ready)) begin
      wr_valid <= ($urandom_range(99) < write_percent);
      wr_data <= payload(next_seq);
    end
  end

  // wr_empty may rise only once every word written since the last reset has left
  // the store, and must rise within a few write cycles of that.
  task automatic check_empty();
    if (!wr_srst_n || !rd_srst_n || !wr_arst_n || !rd_arst_n || !dut.wr_running) begin
      cleared_seq = next_seq;
      settled_cycles = 0;
      return;
    end
    if (wr_empty && next_seq - 1 >= cleared_seq && next_seq - 1 > loaded_seq) begin
      fail($sformatf("wr_empty high while word %0d is in the store", next_seq - 1));
    end
    if (next_seq > cleared_seq && loaded_seq == next_seq - 1) begin
      settled_cycles++;
    end else begin
      settled_cycles = 0;
    end
    if (settled_cycles >= 5) begin
      empty_checks++;
      if (!wr_empty) begin
        fail("wr_empty low five write cycles after the store emptied");
      end
    end
  endtask

  task automatic record_write();
    pending.push_back('{seq: next_seq, written: $time, in_reset: !wr_srst_n});
    next_seq++;
    writes++;
    settled_cycles = 0;
  endtask

  // READER
  always @(posedge rd_clk) begin
    if (!rd_srst_n && !rd_srst_before && rd_valid) begin
      fail("rd_valid high in read reset");
    end
    rd_srst_before <= rd_srst_n;
    if (dut.load) begin
      loaded_seq = int'(dut.head[31:0]);
    end
    if (rd_valid && rd_ready) begin
      check_read(rd_data);
    end
    rd_ready <= ($urandom_range(99) < read_percent);
  end

  // Words may go missing only if they were written before the latest reset ended,
  // and no word written before a reset may come out after that reset has ended.
  task automatic check_read(input logic [WIDTH-1:0] data);
    int seq;
    seq = int'(data[31:0]);
    reads++;
    if (data != payload(seq)) begin
      fail($sformatf("corrupt word %h", data));
    end
    if (seq <= last_read_seq) begin
      fail($sformatf("word %0d after %0d: out of order or read before", seq, last_read_seq));
    end
    last_read_seq = seq;
    while (pending.size() > 0 && pending[0].seq < seq) begin
      if (pending[0].written >= last_release) begin
        fail($sformatf("word %0d lost without a reset", pending[0].seq));
      end
      lost++;
      void'(pending.pop_front());
    end
    if (pending.size() == 0 || pending[0].seq != seq) begin
      fail($sformatf("word %0d was never written", seq));
    end else begin
      if (pending[0].written < fence) begin
        fail($sformatf("word %0d from before a reset read after it", seq));
      end
      if (pending[0].in_reset) begin
        fail($sformatf("word %0d was taken in the write side's reset and read", seq));
      end
      void'(pending.pop_front());
    end
  endtask

  // RESET BOOKKEEPING
  task automatic record_release(input longint assert_time);
    last_release = $time;
    if (assert_time > fence) begin
      fence = assert_time;
    end
  endtask

  always @(posedge wr_srst_n) begin
    record_release(wr_assert_time);
  end

  always @(posedge rd_srst_n) begin
    record_release(rd_assert_time);
  end

  // POINTER CODE
  // Every pointer step must change exactly one bit, the wrap included, so that a
  // synchronizer sampling during a change sees the old or the new position.
  logic [$bits(dut.wr_code)-1:0] wr_code_before;
  logic [$bits(dut.rd_code)-1:0] rd_code_before;
  logic                          wr_running_before;
  logic                          rd_running_before;

  always @(posedge wr_clk) begin
    if (wr_running_before && dut.wr_running && $countones(dut.wr_code ^ wr_code_before) > 1) begin
      fail($sformatf("write pointer code %b to %b", wr_code_before, dut.wr_code));
    end
    wr_code_before <= dut.wr_code;
    wr_running_before <= dut.wr_running;
  end

  always @(posedge rd_clk) begin
    if (rd_running_before && dut.rd_running && $countones(dut.rd_code ^ rd_code_before) > 1) begin
      fail($sformatf("read pointer code %b to %b", rd_code_before, dut.rd_code));
    end
    rd_code_before <= dut.rd_code;
    rd_running_before <= dut.rd_running;
  end

  // SEQUENCE
  // A reset starts at any picosecond of a cycle and lasts the specification's minimum.
  task automatic reset_sides(input bit write_side, input bit read_side);
    #(1 + $urandom_range(2998));
    if (write_side) begin
      wr_assert_time = $time;
      wr_arst_n = 1'b0;
    end
    if (read_side) begin
      rd_assert_time = $time;
      rd_arst_n = 1'b0;
    end
    #(RESET_PS);
    wr_arst_n = 1'b1;
    rd_arst_n = 1'b1;
  endtask

  task automatic wait_write_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge wr_clk);
    end
  endtask

  // With both sides always willing, the slower side must move a word every cycle.
  task automatic check_rate();
    int stalls;
    write_percent = 100;
    read_percent = 100;
    stalls = 0;
    if (wr_half >= rd_half) begin
      wait_write_cycles(WARMUP_CYCLES);
      repeat (RATE_CYCLES) begin
        @(posedge wr_clk);
        if (!wr_ready) begin
          stalls++;
        end
      end
    end else begin
      repeat (WARMUP_CYCLES) begin
        @(posedge rd_clk);
      end
      repeat (RATE_CYCLES) begin
        @(posedge rd_clk);
        if (!rd_valid) begin
          stalls++;
        end
      end
    end
    $display("depth %0d, write %0d ps, read %0d ps: %0d stalls in %0d cycles of the slower side",
             DEPTH, 2 * wr_half, 2 * rd_half, stalls, RATE_CYCLES);
    if (stalls != 0) begin
      fail($sformatf("%0d stalls at full rate", stalls));
    end
  endtask

  task automatic drain();
    write_percent = 0;
    read_percent = 100;
    wait_write_cycles(100);
    if (wr_valid) begin
      fail("writer still holds a word after the drain");
    end
    while (pending.size() > 0) begin
      if (pending[0].written >= last_release) begin
        fail($sformatf("word %0d never read", pending[0].seq));
      end
      lost++;
      void'(pending.pop_front());
    end
  endtask

  task automatic run_clocks(input int wr_period, input int rd_period);
    int side;
    wr_half = wr_period / 2;
    rd_half = rd_period / 2;
    write_percent = 0;
    read_percent = 0;
    reset_sides(1'b1, 1'b1);
    wait_write_cycles(20);
    check_rate();
    for (int episode = 0; episode < EPISODES; episode++) begin
      write_percent = $urandom_range(30, 100);
      read_percent = $urandom_range(30, 100);
      wait_write_cycles($urandom_range(60, 300));
      side = $urandom_range(2);
      reset_sides(side != 1, side != 0);
    end
    write_percent = 70;
    read_percent = 70;
    wait_write_cycles(200);
    drain();
  endtask

  // RESETS OF ONE SIDE WITH SKEWED SYNCHRONIZERS
  // One synchronizer path is delayed against the other, as metastability or routing
  // can do, while one side is reset at a random time and the other keeps running.
  // Every fourth reset is followed within 30 ns by another.
  task automatic run_skewed(input int wr_period, input int rd_period, input int bit_delay, input int bus_delay);
    int side;
    sync_skew::bit_delay = bit_delay;
    sync_skew::bus_delay = bus_delay;
    wr_half = wr_period / 2;
    rd_half = rd_period / 2;
    write_percent = 0;
    read_percent = 0;
    reset_sides(1'b1, 1'b1);
    wait_write_cycles(20);
    for (int episode = 0; episode < SKEWED_EPISODES; episode++) begin
      write_percent = $urandom_range(30, 100);
      read_percent = ($urandom_range(1) == 0) ? 100 : $urandom_range(50, 100);
      wait_write_cycles($urandom_range(40, 200));
      side = $urandom_range(1);
      reset_sides(side == 0, side == 1);
      single_resets++;
      if ($urandom_range(3) == 0) begin
        #(1 + $urandom_range(30000));
        side = $urandom_range(1);
        reset_sides(side == 0, side == 1);
        single_resets++;
      end
    end
    write_percent = 70;
    read_percent = 70;
    wait_write_cycles(200);
    drain();
    sync_skew::bit_delay = 0;
    sync_skew::bus_delay = 0;
  endtask

  initial begin
    wr_half = 588;
    rd_half = 444;
    wr_clk = 1'b0;
    rd_clk = 1'b0;
    wr_arst_n = 1'b0;
    rd_arst_n = 1'b0;
    wr_valid = 1'b0;
    wr_data = '0;
    rd_ready = 1'b0;
    write_percent = 0;
    read_percent = 0;
    next_seq = 0;
    last_read_seq = -1;
    writes = 0;
    reads = 0;
    lost = 0;
    errors = 0;
    wr_assert_time = 0;
    rd_assert_time = 0;
    last_release = 0;
    fence = -1;
    wr_srst_before = 1'b1;
    rd_srst_before = 1'b1;
    loaded_seq = -1;
    cleared_seq = 0;
    settled_cycles = 0;
    empty_checks = 0;
    single_resets = 0;
    wr_running_before = 1'b0;
    rd_running_before = 1'b0;

    run_clocks(1176, 888);
    run_clocks(888, 1176);
    run_clocks(2352, 888);
    run_clocks(888, 2352);

    for (int delay = 0; delay < 2; delay++) begin
      run_skewed(1176, 888, delay == 0 ? 50 : 300, 0);
      run_skewed(888, 2352, delay == 0 ? 50 : 300, 0);
      run_skewed(1176, 888, 0, delay == 0 ? 50 : 300);
      run_skewed(2352, 888, 0, delay == 0 ? 50 : 300);
    end

    $display("depth %0d: %0d words written, %0d read, %0d lost to resets", DEPTH, writes, reads, lost);
    $display("depth %0d: %0d resets of one side with skewed synchronizers", DEPTH, single_resets);
    $display("depth %0d: wr_empty checked in %0d write cycles with the store empty", DEPTH, empty_checks);
    if (empty_checks < 100) begin
      fail("too few cycles with the store empty to check wr_empty");
    end
    if (single_resets < 600) begin
      fail("too few resets of one side");
    end
    if (reads < 10000) begin
      fail("too few words carried");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
