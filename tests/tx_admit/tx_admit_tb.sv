// Random testbench of the transmit admission with the transmit FIFO, a framer head and a credit count.
`timescale 1ns / 1ps

module tx_admit_tb;

  // SETTINGS
  real lclk_half_ns = 0.588;                // +gfc32 doubles it
  int  login = 3;                           // +login=N
  real run_ns = 300000.0;
  real final_ns = 20000.0;
  int  rrdy_delay_max_ns = 100;

  initial begin
    if ($test$plusargs("gfc32")) lclk_half_ns = 1.176;
    void'($value$plusargs("login=%d", login));
  end

  // CHECKS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors, stopped early)", errors);
      $finish;
    end
  endfunction

  // CLOCKS
  logic core_clk = 1'b0;
  logic lclk = 1'b0;

  initial forever #0.444 core_clk = ~core_clk;

  initial begin
    #0.13;
    forever #(lclk_half_ns) lclk = ~lclk;
  end

  // RESETS
  logic core_srst_n = 1'b0;                 // from the top's synchronizer, so it moves with core_clk
  logic link_rst_n = 1'b0;
  logic link_srst_n;

  reset_sync u_link_reset (
    .clk       (lclk),
    .arst_n    (link_rst_n),
    .test_mode (1'b0),
    .srst_n    (link_srst_n)
  );

  // DESIGN
  logic       txq_valid = 1'b0;
  logic       txq_ready;
  logic [7:0] txq_data;                     // SOF, EOF, frame number
  logic       txq_eof;
  logic       write_valid;
  logic       write_ready;
  logic       unused_empty;
  logic       read_valid;
  logic       read_ready;
  logic [7:0] read_data;
  logic       link_active = 1'b0;
  logic       credit_ok;
  logic [7:0] credit_available;
  logic       frame_start;

  tx_admit dut (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .txq_valid        (txq_valid),
    .txq_eof          (txq_eof),
    .txq_ready        (txq_ready),
    .fifo_ready       (write_ready),
    .fifo_valid       (write_valid),
    .lclk             (lclk),
    .link_srst_n      (link_srst_n),
    .link_active      (link_active),
    .credit_ok        (credit_ok),
    .credit_available (credit_available),
    .frame_start      (frame_start)
  );

  cdc_fifo #(
    .WIDTH (8),
    .DEPTH (8)
  ) u_fifo (
    .wr_clk    (core_clk),
    .wr_srst_n (core_srst_n),
    .wr_valid  (write_valid),
    .wr_ready  (write_ready),
    .wr_data   (txq_data),
    .wr_empty  (unused_empty),
    .rd_clk    (lclk),
    .rd_srst_n (link_srst_n),
    .rd_valid  (read_valid),
    .rd_ready  (read_ready),
    .rd_data   (read_data)
  );

  // SOURCE
  // Frames of 3 to 8 beats, each beat offered at random and held until taken.
  int       beat = 0;
  int       length = 3;
  bit [5:0] frame_number = 6'd0;
  logic     take;

  assign txq_eof = (beat == length - 1);
  assign txq_data = {beat == 0, txq_eof, frame_number};
  assign take = txq_valid && txq_ready;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      if (beat != 0) frame_number <= frame_number + 6'd1;
      beat <= 0;
      txq_valid <= 1'b0;
    end else begin
      if (take) begin
        if (txq_eof) begin
          beat <= 0;
          length <= $urandom_range(3, 8);
          frame_number <= frame_number + 6'd1;
        end else begin
          beat <= beat + 1;
        end
      end
      if (!txq_valid || take) txq_valid <= ($urandom_range(0, 99) < 85);
    end
  end

  // FRAMER HEAD
  // Two entries as in the framer. Between frames it drops beats up to the next first beat, and it
  // cuts a frame when the link goes down, the head runs dry or a new first beat comes.
  logic [7:0] head0;
  logic [7:0] head1;
  int         head_count;
  bit         in_frame;
  int         gap_wait;
  logic       pop;

  assign read_ready = (head_count < 2);
  assign frame_start = !in_frame && gap_wait == 0 && link_active && credit_ok && head_count > 0 && head0[7];

  always_comb begin
    pop = 1'b0;
    if (frame_start) pop = 1'b1;
    else if (!in_frame && head_count > 0 && !head0[7]) pop = 1'b1;
    else if (in_frame && link_active && head_count > 0 && !head0[7]) pop = 1'b1;
  end

  always @(posedge lclk) begin
    logic [7:0] entries [$];
    entries.delete();
    if (!link_srst_n) begin
      head_count <= 0;
      in_frame <= 0;
      gap_wait <= 0;
    end else begin
      if (head_count > 0) entries.push_back(head0);
      if (head_count > 1) entries.push_back(head1);
      if (pop) void'(entries.pop_front());
      if (read_valid && read_ready) entries.push_back(read_data);
      if (entries.size() > 0) head0 <= entries[0];
      if (entries.size() > 1) head1 <= entries[1];
      head_count <= entries.size();
      if (gap_wait > 0) gap_wait <= gap_wait - 1;
      if (frame_start) begin
        in_frame <= !head0[6];
        if (head0[6]) gap_wait <= 2;
      end else if (in_frame && (!link_active || head_count == 0 || head0[7] || head0[6])) begin
        in_frame <= 0;
        gap_wait <= 2;
      end
    end
  end

  // CREDIT
  // BB_Credit_CNT rises at each start and falls as R_RDYs come back, and a link reset clears it.
  int  count = 0;
  real rrdy_due [$];

  assign credit_ok = (count < login);
  assign credit_available = (login > count) ? 8'(login - count) : 8'd0;

  always @(posedge lclk) begin
    if (!link_srst_n || !link_active) begin
      count <= 0;
      rrdy_due.delete();
    end else begin
      int returned;
      returned = 0;
      while (returned < 2 && rrdy_due.size() > 0 && rrdy_due[0] <= $realtime) begin
        void'(rrdy_due.pop_front());
        returned++;
      end
      if (frame_start) rrdy_due.push_back($realtime + real'($urandom_range(0, rrdy_delay_max_ns)));
      count <= (count + int'(frame_start) - returned < 0) ? 0 : count + int'(frame_start) - returned;
    end
  end

  // LINK
  // The link comes up some time after each reset and goes down now and then, as in a link reset.
  int  down_cycles = 100;
  bit  quiet = 0;                           // no resets or drops in the final phase
  bit  core_seen = 0;

  always @(posedge lclk) begin
    core_seen <= core_srst_n;
    if (!link_srst_n) begin
      link_active <= 1'b0;
      down_cycles <= $urandom_range(20, 400);
    end else if (core_seen && !core_srst_n && !quiet && $urandom_range(0, 1) == 1) begin
      link_active <= 1'b0;
      down_cycles <= $urandom_range(20, 400);
    end else if (!link_active) begin
      if (down_cycles > 0) down_cycles <= down_cycles - 1;
      else link_active <= 1'b1;
    end else if (!quiet && $urandom_range(0, 2999) == 0) begin
      link_active <= 1'b0;
      down_cycles <= $urandom_range(5, 300);
    end
  end

  // SCORE
  // Frames taken from txq and not started, in order. A reset of either side loses them all, and
  // after a core reset one frame left at the framer's head may start without having been taken.
  bit [5:0] waiting [$];
  int       unmatched_allowed = 0;
  bit       core_window = 0;
  real      open_ns = -100.0;
  real      open_slack_ns = 0.0;
  int       starts = 0;
  int       starts_final = 0;
  int       takes = 0;
  int       unmatched_starts = 0;
  int       most_waiting = 0;
  int       most_waiting_after_core = 0;
  bit       core_low_before = 0;

  always @(posedge core_clk) begin
    if (core_srst_n && take && beat == 0) begin
      takes++;
      if (link_srst_n) waiting.push_back(frame_number);
      if ($realtime - open_ns > open_slack_ns)
        fail($sformatf("frame %0d taken %0.2f ns after the link was last open", frame_number, $realtime - open_ns));
    end
    if (!core_srst_n) begin
      waiting.delete();
      unmatched_allowed = 2;
      core_window = 1;
    end
  end

  always @(posedge lclk) begin
    if (link_active && credit_ok && link_srst_n) open_ns = $realtime;

    if (!link_srst_n) begin
      waiting.delete();
      unmatched_allowed = 0;
    end

    // once the core side is out of reset, only a first beat already at the head can start unmatched
    if (core_srst_n && core_low_before) begin
      unmatched_allowed = 0;
      if (head_count > 0 && head0[7]) unmatched_allowed++;
      if (head_count > 1 && head1[7]) unmatched_allowed++;
    end
    core_low_before = !core_srst_n;

    // a start in the edge that the link reset reaches sends nothing
    if (frame_start && link_srst_n) begin
      int place;
      place = -1;
      starts++;
      if (quiet) starts_final++;
      foreach (waiting[index]) if (place < 0 && waiting[index] == head0[5:0]) place = index;
      if (place == 0) void'(waiting.pop_front());
      else if (place > 0) fail($sformatf("frame %0d started ahead of frame %0d", head0[5:0], waiting[0]));
      else if (unmatched_allowed > 0) begin
        unmatched_allowed--;
        unmatched_starts++;
      end
      else fail($sformatf("frame %0d started but was never taken", head0[5:0]));
    end

    // the frame at the head of a running link holds a grant, so it finds credit
    if (link_srst_n && link_active && !in_frame && gap_wait == 0 && head_count > 0 && head0[7] && !credit_ok
        && !core_window && waiting.size() > 0 && waiting[0] == head0[5:0])
      fail($sformatf("frame %0d waits at the head for credit (count %0d, login %0d)", head0[5:0], count, login));

    if (core_window && waiting.size() > most_waiting_after_core) most_waiting_after_core = waiting.size();
    if (!core_window && waiting.size() > most_waiting) most_waiting = waiting.size();
    if (waiting.size() > (core_window ? 3 : 2))
      fail($sformatf("%0d frames taken and not started%s", waiting.size(), core_window ? " after a core reset" : ""));
    // the window ends once the frame left at the head and every grant given before it are used up
    if (core_window && core_srst_n && unmatched_allowed == 0 && waiting.size() == 0 && dut.outstanding == 2'd0
        && !dut.give)
      core_window = 0;
  end

  // RESET SEQUENCE
  int link_resets = 0;
  int core_resets = 0;

  task automatic link_reset(int length_ns);
    link_rst_n = 1'b0;
    link_resets++;
    #(length_ns);
    link_rst_n = 1'b1;
  endtask

  task automatic core_reset(int length_ns);
    @(posedge core_clk);
    #0.05;
    core_srst_n = 1'b0;
    core_resets++;
    #(length_ns);
    @(posedge core_clk);
    #0.05;
    core_srst_n = 1'b1;
  endtask

  initial begin
    // a grant may be taken within the open register, the grant and open synchronizers with a late
    // resolution, the admit register and the take
    #0.01;
    open_slack_ns = 2.0 * (2.0 * lclk_half_ns) + 5.0 * 0.888 + 0.1;
    $display("NOTE lclk period %0.3f ns, login %0d", 2.0 * lclk_half_ns, login);
    #100.0;
    fork
      link_reset(0);
      core_reset(0);
    join
    while ($realtime < run_ns) begin
      #($urandom_range(300, 6000));
      case ($urandom_range(0, 3))
        0, 1: link_reset($urandom_range(40, 300));
        2: core_reset($urandom_range(40, 300));
        default: fork
          link_reset($urandom_range(40, 300));
          begin
            #($urandom_range(0, 200));
            core_reset($urandom_range(40, 300));
          end
        join
      endcase
    end
    quiet = 1;
    #(final_ns);
    $display("NOTE %0d link resets, %0d core resets, %0d frames taken, %0d started, %0d in the last %0.0f ns",
             link_resets, core_resets, takes, starts, starts_final, final_ns);
    $display("NOTE at most %0d frames taken and not started, %0d after a core reset, %0d started from the head",
             most_waiting, most_waiting_after_core, unmatched_starts);
    if (starts_final < 100) fail($sformatf("only %0d frames started in the final %0.0f ns", starts_final, final_ns));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
