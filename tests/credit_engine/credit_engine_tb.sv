// Directed testbench of the credit engine.
`timescale 1ns / 1ps

module credit_engine_tb;

  logic        clk;
  logic        srst_n;
  logic [7:0]  login_credit;
  logic [3:0]  bb_sc_n;
  logic        link_active;
  logic        clear;
  logic        frame_start;
  logic        rrdy_sent;
  logic        recovery_rrdy_sent;
  logic        bbscs_sent;
  logic        bbscr_sent;
  logic        credit_ok;
  logic        bbscs_req;
  logic        bbscr_req;
  logic        recovery_rrdy_req;
  logic [1:0]  rx_rrdy_count;
  logic        rx_sof;
  logic        rx_bbscs;
  logic        rx_bbscr;
  logic        rx_rrdy_after;
  logic        rx_sof_after;
  logic [7:0]  bb_credit_cnt;
  logic [7:0]  credit_available;
  logic [15:0] recovery_owed;
  logic        restore_valid;
  logic [14:0] restore_amount;

  credit_engine dut (
    .clk                (clk),
    .srst_n             (srst_n),
    .login_credit       (login_credit),
    .bb_sc_n            (bb_sc_n),
    .link_active        (link_active),
    .clear              (clear),
    .frame_start        (frame_start),
    .rrdy_sent          (rrdy_sent),
    .recovery_rrdy_sent (recovery_rrdy_sent),
    .bbscs_sent         (bbscs_sent),
    .bbscr_sent         (bbscr_sent),
    .credit_ok          (credit_ok),
    .bbscs_req          (bbscs_req),
    .bbscr_req          (bbscr_req),
    .recovery_rrdy_req  (recovery_rrdy_req),
    .rx_rrdy_count      (rx_rrdy_count),
    .rx_sof             (rx_sof),
    .rx_bbscs           (rx_bbscs),
    .rx_bbscr           (rx_bbscr),
    .rx_rrdy_after      (rx_rrdy_after),
    .rx_sof_after       (rx_sof_after),
    .bb_credit_cnt      (bb_credit_cnt),
    .credit_available   (credit_available),
    .recovery_owed      (recovery_owed),
    .restore_valid      (restore_valid),
    .restore_amount     (restore_amount)
  );

  initial clk = 1'b0;
  always #0.588 clk = !clk;

  int errors = 0;
  int restored_total = 0;

  always @(posedge clk) begin
    if (restore_valid) begin
      restored_total += int'(restore_amount);
    end
  end

  // CYCLE TASKS
  // Inputs change just after a rising edge and hold for one cycle.
  task automatic idle_inputs();
    clear = 1'b0;
    frame_start = 1'b0;
    rrdy_sent = 1'b0;
    recovery_rrdy_sent = 1'b0;
    bbscs_sent = 1'b0;
    bbscr_sent = 1'b0;
    rx_rrdy_count = 2'd0;
    rx_sof = 1'b0;
    rx_bbscs = 1'b0;
    rx_bbscr = 1'b0;
    rx_rrdy_after = 1'b0;
    rx_sof_after = 1'b0;
  endtask

  task automatic tick();
    @(posedge clk);
    #0.1;
    idle_inputs();
  endtask

  task automatic ticks(input int count);
    for (int i = 0; i < count; i++) begin
      tick();
    end
  endtask

  task automatic expect_count(input string label, input int count, input logic ok);
    if (int'(bb_credit_cnt) != count || credit_ok !== ok) begin
      $error("%s: BB_Credit_CNT %0d credit_ok %0b, expected %0d and %0b", label, bb_credit_cnt, credit_ok, count, ok);
      errors++;
    end
  endtask

  task automatic expect_bit(input string label, input logic value, input logic expected);
    if (value !== expected) begin
      $error("%s: %0b, expected %0b", label, value, expected);
      errors++;
    end
  endtask

  task automatic expect_value(input string label, input int value, input int expected);
    if (value != expected) begin
      $error("%s: %0d, expected %0d", label, value, expected);
      errors++;
    end
  endtask

  task automatic restart(input int login, input int modulus_bits);
    srst_n = 1'b0;
    login_credit = 8'(login);
    bb_sc_n = 4'(modulus_bits);
    link_active = 1'b1;
    idle_inputs();
    ticks(3);
    srst_n = 1'b1;
    ticks(2);
  endtask

  task automatic start_frame();
    if (!credit_ok) begin
      $error("frame start asked for without credit at BB_Credit_CNT %0d", bb_credit_cnt);
      errors++;
    end
    frame_start = 1'b1;
    tick();
  endtask

  task automatic receive_rrdy(input int count);
    rx_rrdy_count = 2'(count);
    tick();
  endtask

  // TESTS
  initial begin
    restart(3, 0);

    // Credit limit
    expect_count("after reset", 0, 1'b1);
    start_frame();
    start_frame();
    expect_count("two frames out", 2, 1'b1);
    start_frame();
    expect_count("login reached", 3, 1'b0);
    expect_value("credit available at the limit", int'(credit_available), 0);

    // Two R_RDYs in one cycle, counted from the next cycle
    rx_rrdy_count = 2'd2;
    expect_bit("credit_ok in the cycle of the R_RDYs", credit_ok, 1'b0);
    tick();
    expect_count("two R_RDYs", 1, 1'b1);

    // Two R_RDYs and an SOF in one cycle
    start_frame();
    expect_count("back to two", 2, 1'b1);
    rx_rrdy_count = 2'd2;
    start_frame();
    expect_count("two R_RDYs and an SOF", 1, 1'b1);
    rx_rrdy_count = 2'd1;
    start_frame();
    expect_count("one R_RDY and an SOF", 1, 1'b1);

    // An R_RDY below zero is ignored
    receive_rrdy(2);
    expect_count("R_RDY below zero ignored", 0, 1'b1);
    rx_rrdy_count = 2'd2;
    start_frame();
    expect_count("SOF with two spare R_RDYs at zero", 1, 1'b1);

    // R_RDYs are ignored while the link is not active
    link_active = 1'b0;
    receive_rrdy(1);
    expect_count("R_RDY while not active", 1, 1'b1);
    link_active = 1'b1;

    // Clear
    start_frame();
    start_frame();
    expect_count("full before clear", 3, 1'b0);
    clear = 1'b1;
    tick();
    expect_count("after clear", 0, 1'b1);

    // BB_SC_N of 0: nothing sent, received BB_SCs and BB_SCr ignored
    for (int i = 0; i < 40; i++) begin
      rx_rrdy_count = (bb_credit_cnt != 8'd0) ? 2'd1 : 2'd0;
      frame_start = credit_ok;
      rrdy_sent = 1'b1;
      rx_sof = 1'b1;
      tick();
      if (bbscs_req || bbscr_req) begin
        $error("BB_SC requested with BB_SC_N 0");
        errors++;
      end
    end
    receive_rrdy(0);
    rx_bbscs = 1'b1;
    rx_bbscr = 1'b1;
    tick();
    ticks(3);
    expect_bit("no recovery R_RDY with BB_SC_N 0", recovery_rrdy_req, 1'b0);
    expect_value("no restore with BB_SC_N 0", restored_total, 0);

    // BB_SCr restores lost credit (modulus 4)
    restart(3, 2);
    start_frame();
    start_frame();
    start_frame();
    receive_rrdy(2);
    start_frame();
    start_frame();
    expect_count("three out again", 3, 1'b0);
    // The peer sends its fourth R_RDY and BB_SCr, the fourth R_RDY is lost.
    receive_rrdy(1);
    expect_count("one R_RDY of two arrived", 2, 1'b1);
    rx_bbscr = 1'b1;
    tick();
    expect_bit("restore reported", restore_valid, 1'b1);
    expect_value("restore amount", int'(restore_amount), 1);
    expect_count("restore not yet applied", 2, 1'b1);
    tick();
    expect_count("restore still in its pipeline", 2, 1'b1);
    tick();
    expect_count("one credit restored", 1, 1'b1);

    // Restore at the login limit gives credit in the cycle the count drops
    restart(3, 2);
    start_frame();
    start_frame();
    start_frame();
    receive_rrdy(2);
    start_frame();
    start_frame();
    receive_rrdy(1);
    start_frame();
    expect_count("at the limit before BB_SCr", 3, 1'b0);
    rx_bbscr = 1'b1;
    tick();
    ticks(2);
    expect_count("credit back with the restore", 2, 1'b1);

    // R_RDY then BB_SCr in one cycle: the R_RDY closes the interval
    start_frame();
    expect_count("three out before the R_RDY and BB_SCr case", 3, 1'b0);
    receive_rrdy(1);
    receive_rrdy(1);
    receive_rrdy(1);
    start_frame();
    start_frame();
    rx_rrdy_count = 2'd1;
    rx_bbscr = 1'b1;
    restored_total = 0;
    tick();
    ticks(3);
    expect_value("R_RDY, BB_SCr: nothing lost", restored_total, 0);
    expect_count("R_RDY, BB_SCr: one frame still out", 1, 1'b1);

    // BB_SCr then R_RDY in one cycle: the R_RDY opens the next interval.
    // The peer's third R_RDY of the interval is lost.
    restart(3, 2);
    start_frame();
    start_frame();
    start_frame();
    receive_rrdy(1);
    receive_rrdy(1);
    start_frame();
    receive_rrdy(1);
    start_frame();
    expect_count("two out before BB_SCr, R_RDY", 2, 1'b1);
    rx_bbscr = 1'b1;
    rx_rrdy_count = 2'd1;
    rx_rrdy_after = 1'b1;
    restored_total = 0;
    tick();
    ticks(3);
    expect_value("BB_SCr, R_RDY: one R_RDY lost", restored_total, 1);
    expect_count("BB_SCr, R_RDY: one returned, one restored", 0, 1'b1);
    // The R_RDY after BB_SCr is the first of the next interval.
    start_frame();
    start_frame();
    start_frame();
    receive_rrdy(1);
    receive_rrdy(1);
    receive_rrdy(1);
    start_frame();
    restored_total = 0;
    rx_bbscr = 1'b1;
    tick();
    ticks(3);
    expect_value("interval after BB_SCr, R_RDY: nothing lost", restored_total, 0);
    expect_count("interval after BB_SCr, R_RDY: frame still out", 1, 1'b1);

    // An R_RDY at zero credit still counts toward BB_SCr
    restart(3, 2);
    start_frame();
    start_frame();
    start_frame();
    receive_rrdy(1);
    receive_rrdy(1);
    receive_rrdy(1);
    receive_rrdy(1);
    expect_count("R_RDY at zero credit", 0, 1'b1);
    start_frame();
    start_frame();
    restored_total = 0;
    rx_bbscr = 1'b1;
    tick();
    ticks(3);
    expect_value("R_RDY at zero credit, then BB_SCr: nothing lost", restored_total, 0);
    expect_count("R_RDY at zero credit, then BB_SCr: frames still out", 2, 1'b1);
    // The same R_RDY in the cycle of the BB_SCr, ahead of it
    receive_rrdy(2);
    receive_rrdy(1);
    rx_rrdy_count = 2'd1;
    rx_bbscr = 1'b1;
    restored_total = 0;
    tick();
    ticks(3);
    expect_value("R_RDY at zero credit, BB_SCr in one cycle: nothing lost", restored_total, 0);
    expect_count("R_RDY at zero credit, BB_SCr in one cycle", 0, 1'b1);

    // Restore never takes the count below zero
    start_frame();
    start_frame();
    receive_rrdy(1);
    restored_total = 0;
    rx_bbscr = 1'b1;
    tick();
    ticks(3);
    expect_value("three R_RDYs found lost", restored_total, 3);
    expect_count("restore of three at two", 0, 1'b1);

    // BB_SCs makes us send R_RDYs for lost frames (modulus 8)
    restart(3, 3);
    for (int i = 0; i < 5; i++) begin
      rx_sof = 1'b1;
      tick();
    end
    rx_bbscs = 1'b1;
    tick();
    ticks(2);
    expect_bit("recovery R_RDY requested", recovery_rrdy_req, 1'b1);
    expect_value("recovery R_RDYs owed", int'(recovery_owed), 3);
    for (int i = 0; i < 3; i++) begin
      rrdy_sent = 1'b1;
      recovery_rrdy_sent = 1'b1;
      tick();
    end
    expect_bit("recovery R_RDYs all sent", recovery_rrdy_req, 1'b0);

    // BB_SCs then SOF in one cycle: the SOF opens the next interval
    for (int i = 0; i < 8; i++) begin
      rx_sof = 1'b1;
      tick();
    end
    rx_bbscs = 1'b1;
    rx_sof = 1'b1;
    rx_sof_after = 1'b1;
    tick();
    ticks(2);
    expect_value("BB_SCs, SOF: nothing lost", int'(recovery_owed), 0);
    for (int i = 0; i < 6; i++) begin
      rx_sof = 1'b1;
      tick();
    end
    rx_bbscs = 1'b1;
    tick();
    ticks(2);
    expect_value("BB_SCs, SOF: one frame lost in the next interval", int'(recovery_owed), 1);
    rrdy_sent = 1'b1;
    recovery_rrdy_sent = 1'b1;
    tick();

    // SOF then BB_SCs in one cycle (a frame cut at once): the SOF closes the interval
    for (int i = 0; i < 7; i++) begin
      rx_sof = 1'b1;
      tick();
    end
    rx_bbscs = 1'b1;
    rx_sof = 1'b1;
    tick();
    ticks(2);
    expect_value("SOF, BB_SCs: nothing lost", int'(recovery_owed), 0);
    for (int i = 0; i < 8; i++) begin
      rx_sof = 1'b1;
      tick();
    end
    rx_bbscs = 1'b1;
    tick();
    ticks(2);
    expect_value("SOF, BB_SCs: nothing lost in the next interval", int'(recovery_owed), 0);

    // BB_SCs every eight frames sent, BB_SCr every eight R_RDYs sent
    restart(8, 3);
    for (int i = 0; i < 7; i++) begin
      start_frame();
      receive_rrdy(1);
    end
    expect_bit("no BB_SCs after seven frames", bbscs_req, 1'b0);
    start_frame();
    expect_bit("BB_SCs after eight frames", bbscs_req, 1'b1);
    bbscs_sent = 1'b1;
    tick();
    expect_bit("BB_SCs sent", bbscs_req, 1'b0);
    for (int i = 0; i < 7; i++) begin
      rrdy_sent = 1'b1;
      tick();
    end
    expect_bit("no BB_SCr after seven R_RDYs", bbscr_req, 1'b0);
    rrdy_sent = 1'b1;
    recovery_rrdy_sent = 1'b0;
    tick();
    expect_bit("BB_SCr after eight R_RDYs", bbscr_req, 1'b1);
    bbscr_sent = 1'b1;
    tick();
    expect_bit("BB_SCr sent", bbscr_req, 1'b0);

    // BB_SC_N of 15: 32,768 frames and R_RDYs a round, with losses found
    restart(255, 15);
    for (int i = 0; i < 32767; i++) begin
      frame_start = 1'b1;
      rrdy_sent = 1'b1;
      rx_rrdy_count = (i == 0) ? 2'd0 : 2'd1;
      tick();
      if (bbscs_req || bbscr_req) begin
        $error("BB_SC requested after %0d of 32768 with BB_SC_N 15", i + 1);
        errors++;
        break;
      end
    end
    frame_start = 1'b1;
    rrdy_sent = 1'b1;
    rx_rrdy_count = 2'd1;
    tick();
    expect_bit("BB_SCs after 32768 frames", bbscs_req, 1'b1);
    expect_bit("BB_SCr after 32768 R_RDYs", bbscr_req, 1'b1);
    expect_count("one frame out", 1, 1'b1);

    // 32,768 R_RDYs sent by the peer, 32,764 received: four lost.
    restart(255, 15);
    for (int i = 0; i < 200; i++) begin
      start_frame();
    end
    for (int i = 0; i < 32764; i++) begin
      frame_start = 1'b1;
      rx_rrdy_count = 2'd1;
      tick();
    end
    expect_count("200 frames out", 200, 1'b1);
    restored_total = 0;
    rx_bbscr = 1'b1;
    tick();
    ticks(3);
    expect_value("four R_RDYs found lost at BB_SC_N 15", restored_total, 4);
    expect_count("four credits restored", 196, 1'b1);

    // 32,768 frames sent by the peer, 32,766 received: two R_RDYs to resend.
    for (int i = 0; i < 32766; i++) begin
      rx_sof = 1'b1;
      tick();
    end
    rx_bbscs = 1'b1;
    tick();
    ticks(2);
    expect_value("two frames found lost at BB_SC_N 15", int'(recovery_owed), 2);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
