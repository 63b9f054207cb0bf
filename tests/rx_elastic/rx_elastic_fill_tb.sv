module rx_elastic_fill_tb;
  import fcle_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_PS = 40000;          // shortest reset of the specification
  localparam int RUN_CYCLES = 60000;        // lclk cycles per clock pair
  localparam int REPORT_LIMIT = 20;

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

  function automatic bit is_fill(input logic [3:0] kind);
    return (kind == KIND_IDLE) || (kind == KIND_ARB_FF);
  endfunction

  // SOURCE
  // Every written word carries its own number, so the sink can name each word that
  // was deleted or repeated. Gaps of one to six words mix fill words with R_RDY and
  // BB_SC, so lone fill words and runs of two or more meet both word pairings.
  int         next_number;
  int         valid_percent;
  logic [3:0] written_kind [int];           // kind of every written word by number
  logic [3:0] pending [$];

  function automatic logic [3:0] gap_word();
    case ($urandom_range(9))
      0, 1:    return KIND_R_RDY;
      2:       return ($urandom_range(1) == 0) ? KIND_BB_SCS : KIND_BB_SCR;
      3, 4, 5: return KIND_ARB_FF;
      default: return KIND_IDLE;
    endcase
  endfunction

  task automatic queue_frame();
    int gap_words = 1 + $urandom_range(5);
    int data_words = $urandom_range(6);
    for (int position = 0; position < gap_words; position++) begin
      pending.push_back(gap_word());
    end
    pending.push_back(KIND_SOF);
    for (int position = 0; position < data_words; position++) begin
      pending.push_back(KIND_DATA);
    end
    pending.push_back(KIND_EOF);
  endtask

  always @(posedge rx_clk) begin
    automatic logic valid = ($urandom_range(99) < valid_percent);
    automatic logic [3:0] kind0;
    automatic logic [3:0] kind1;
    while (pending.size() < 2) begin
      queue_frame();
    end
    kind0 = pending[0];
    kind1 = pending[1];
    al_valid <= valid;
    al_kind0 <= kind0;
    al_kind1 <= kind1;
    al_data <= {next_number + 32'd1, next_number};
    if (valid) begin
      void'(pending.pop_front());
      void'(pending.pop_front());
      written_kind[next_number] = kind0;
      written_kind[next_number + 1] = kind1;
      next_number += 2;
    end
  end

  // COVERAGE
  // Counts the cycles in which a lone fill word stands in word 0 while the write side
  // has a deletion due. The store must keep that word.
  logic [3:0] last_written1;
  int         lone_fill_due;

  always @(posedge rx_clk) begin
    if (!rx_srst_n) begin
      last_written1 = KIND_DATA;
    end else if (al_valid) begin
      if (dut.wr_stay && dut.delete_q && is_fill(al_kind0) && !is_fill(last_written1)) begin
        lone_fill_due++;
      end
      last_written1 = al_kind1;
    end
  end

  // SINK
  // Word numbers must rise by one. A word may be missing only if it is a fill word
  // written right after another fill word, and a word may come twice only if it is a
  // fill word written next to another fill word. Error words are counted but allowed,
  // because gaps in al_valid can run the store empty.
  int errors;
  bit started;                              // a numbered word has left since the link side's reset
  int last_number;
  int words_out;
  int deleted0;                             // deleted fill words that were written in word 0
  int deleted1;
  int repeated;
  int empty_words;                          // error words for an empty store after the first numbered word

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("BENCH FAIL at %0t ps: %s", $time, message);
    end
  endtask

  function automatic string kind_name(input logic [3:0] kind);
    word_kind_t value = word_kind_t'(kind);
    return value.name();
  endfunction

  function automatic string written_name(input int number);
    if (!written_kind.exists(number)) begin
      return "none";
    end
    return kind_name(written_kind[number]);
  endfunction

  function automatic bit written_fill(input int number);
    return written_kind.exists(number) && is_fill(written_kind[number]);
  endfunction

  task automatic check_word(input logic [3:0] kind, input logic [31:0] data);
    int number = int'(data);
    if (kind == KIND_ERROR) begin
      empty_words += int'(started);
      return;
    end
    if (!written_kind.exists(number) || written_kind[number] != kind) begin
      fail($sformatf("word %0d read as %s, written as %s", number, kind_name(kind), written_name(number)));
      return;
    end
    words_out++;

    if (!started) begin
      started = 1'b1;
    end else if (number == last_number) begin
      repeated++;
      if (!is_fill(kind) || !(written_fill(number - 1) || written_fill(number + 1))) begin
        fail($sformatf("word %0d (%s) repeated between %s and %s", number, written_name(number),
                       written_name(number - 1), written_name(number + 1)));
      end
    end else if (number < last_number) begin
      fail($sformatf("word %0d after word %0d", number, last_number));
    end else begin
      for (int missing = last_number + 1; missing < number; missing++) begin
        if (missing % 2 == 1) begin
          deleted0++;
        end else begin
          deleted1++;
        end
        if (!written_fill(missing) || !written_fill(missing - 1)) begin
          fail($sformatf("word %0d (%s, word %0d of its cycle) deleted after word %0d (%s)",
                         missing, written_name(missing), (missing % 2 == 1) ? 0 : 1,
                         missing - 1, written_name(missing - 1)));
        end
      end
    end
    last_number = number;
  endtask

  always @(posedge lclk) begin
    if (!link_srst_n) begin
      started = 1'b0;
    end else if (ew_valid) begin
      check_word(ew_kind0, ew_data[31:0]);
      check_word(ew_kind1, ew_data[63:32]);
    end
  end

  // SEQUENCE
  task automatic run_clocks(input int rx_period, input int link_period, input int percent);
    int errors_before = errors;
    int lone_before = lone_fill_due;
    int deleted_before = deleted0 + deleted1;
    int repeated_before = repeated;
    int empty_before = empty_words;
    rx_half = rx_period / 2;
    link_half = link_period / 2;
    valid_percent = percent;
    rx_arst_n = 1'b0;
    link_arst_n = 1'b0;
    #(RESET_PS);
    rx_arst_n = 1'b1;
    link_arst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge lclk);
    $display("rx_clk %0d ps, lclk %0d ps, %0d%% valid: %0d deleted, %0d repeated, %0d lone fill words in word 0 with a deletion due, %0d error words, %0d errors",
             rx_period, link_period, percent, deleted0 + deleted1 - deleted_before, repeated - repeated_before,
             lone_fill_due - lone_before, empty_words - empty_before, errors - errors_before);
  endtask

  initial begin
    rx_half = 588;
    link_half = 588;
    rx_clk = 1'b0;
    lclk = 1'b0;
    rx_arst_n = 1'b0;
    link_arst_n = 1'b0;
    al_valid = 1'b0;
    al_data = '0;
    al_kind0 = KIND_IDLE;
    al_kind1 = KIND_IDLE;
    valid_percent = 100;
    next_number = 1;
    last_written1 = KIND_DATA;
    lone_fill_due = 0;
    errors = 0;
    started = 1'b0;
    last_number = 0;
    words_out = 0;
    deleted0 = 0;
    deleted1 = 0;
    repeated = 0;
    empty_words = 0;

    // Write side faster, then slower for the read side's repeats.
    run_clocks(1176, 1188, 100);
    run_clocks(1176, 1178, 100);
    run_clocks(1176, 1300, 92);
    run_clocks(2352, 2376, 100);
    run_clocks(1188, 1176, 100);

    $display("%0d words out, %0d fill words deleted (%0d in word 0, %0d in word 1), %0d repeated",
             words_out, deleted0 + deleted1, deleted0, deleted1, repeated);
    if (deleted0 < 100 || deleted1 < 100) begin
      fail("too few deletions in one word of the cycle");
    end
    if (repeated < 100) begin
      fail("too few repeated fill words");
    end
    if (lone_fill_due < 1000) begin
      fail("too few lone fill words in word 0 with a deletion due");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
