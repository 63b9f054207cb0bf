// Testbench of the register ring node and the core-side bridge against four port register models.
`timescale 1ps / 1ps

module ring_tb;

  localparam int RING_PS = 10000;
  localparam int CORE_PS = 888;
  localparam longint FRESH_PS = 2000000;        // a status copy is never older than 2 us
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_DONE = 2'd3;

  logic             ring_clk;
  logic             core_clk;
  logic [3:0]       lclk;
  logic             ring_srst_n;
  logic             core_srst_n;

  logic [15:0]      ring_in_data;
  logic             ring_in_start;
  logic [15:0]      ring_out_data;
  logic             ring_out_start;

  logic [3:0]       wr_req;
  logic [3:0][3:0]  wr_addr;
  logic [3:0][15:0] wr_data;
  logic [3:0]       wr_ack;
  logic [4:0]       st_req;
  logic [4:0][3:0]  st_offset;
  logic [4:0][31:0] st_data;
  logic [4:0]       st_ack;

  logic [3:0]       cfg_req;
  logic [3:0]       cfg_write;
  logic [3:0][3:0]  cfg_addr;
  logic [3:0][15:0] cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][15:0] sts_rdata;

  logic [3:0]       free_slots;
  logic [3:0]       free_reserve;
  logic [3:0][15:0] discards;

  // DUT
  ring_node u_ring_node (
    .clk            (ring_clk),
    .srst_n         (ring_srst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .core_srst_n    (core_srst_n),
    .wr_req         (wr_req),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_ack         (wr_ack),
    .st_req         (st_req),
    .st_offset      (st_offset),
    .st_data        (st_data),
    .st_ack         (st_ack)
  );

  reg_bridge u_reg_bridge (
    .clk          (core_clk),
    .srst_n       (core_srst_n),
    .ring_srst_n  (ring_srst_n),
    .wr_req       (wr_req),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_ack       (wr_ack),
    .st_req       (st_req),
    .st_offset    (st_offset),
    .st_data      (st_data),
    .st_ack       (st_ack),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .sts_rdata    (sts_rdata),
    .free_slots   (free_slots),
    .free_reserve (free_reserve),
    .discards     (discards)
  );

  // CLOCKS
  int lclk_ps [4];

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_PS / 2) ring_clk = !ring_clk;
    end
  end

  initial begin
    core_clk = 1'b0;
    #123;
    forever begin
      #(CORE_PS / 2) core_clk = !core_clk;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : gen_lclk
    initial begin
      lclk[port] = 1'b0;
      #(211 * port + 50);
      forever begin
        #(lclk_ps[port] / 2) lclk[port] = !lclk[port];
      end
    end
  end

  int errors;
  int checks;

  function automatic void report(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // HISTORY OF EVERY REGISTER VALUE
  // Block 0 to 3 are the ports and 4 the top. Each value is kept with the time it started,
  // in a circular list long enough for the fastest counter over the freshness window.
  localparam int HISTORY = 1024;

  longint      history_since [80][HISTORY];
  logic [31:0] history_value [80][HISTORY];
  int          history_count [80];

  function automatic void record_value(int block, int offset, logic [31:0] value);
    int index;
    int slot;
    index = 16 * block + offset;
    if (history_count[index] != 0 && history_value[index][(history_count[index] - 1) % HISTORY] == value) begin
      return;
    end
    slot = history_count[index] % HISTORY;
    history_since[index][slot] = longint'($time);
    history_value[index][slot] = value;
    history_count[index]++;
  endfunction

  // the value must have been held at some time in [now - FRESH_PS, now]
  function automatic bit was_recent(int block, int offset, logic [31:0] value, logic [31:0] mask);
    int index;
    int first;
    index = 16 * block + offset;
    first = history_count[index] > HISTORY ? history_count[index] - HISTORY : 0;
    for (int i = history_count[index] - 1; i >= first; i--) begin
      if ((history_value[index][i % HISTORY] & mask) == (value & mask)) begin
        return 1'b1;
      end
      if (history_since[index][i % HISTORY] + FRESH_PS < longint'($time)) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // PORT REGISTER MODELS
  // Each port answers cfg_ in its own lclk domain. Its counters run by themselves, and the
  // 32-bit counters are read live, without a sample, so the bridge must guard against a carry.
  logic [7:0]  port_ctrl [4];
  logic [7:0]  port_login [4];
  logic [15:0] port_link [4];
  logic [15:0] port_credit [4];
  logic [31:0] port_tx_frames [4];
  logic [31:0] port_rx_frames [4];
  logic [15:0] port_small [4][5];
  bit          port_hold [4];                   // the port's lclk domain in reset: no ack
  int          port_writes [4][256];            // offsets and data of the writes the port took, in order
  int          port_write_count [4];

  function automatic logic [15:0] port_read(int port, logic [3:0] offset);
    case (offset)
      4'h0: return {8'h00, port_ctrl[port] & 8'hF7};
      4'h1: return {8'h00, port_login[port]};
      4'h2: return port_link[port];
      4'h3: return port_credit[port];
      4'h4: return port_tx_frames[port][15:0];
      4'h5: return port_tx_frames[port][31:16];
      4'h6: return port_rx_frames[port][15:0];
      4'h7: return port_rx_frames[port][31:16];
      4'h8, 4'h9, 4'hA, 4'hB, 4'hC: return port_small[port][offset - 4'h8];
      default: return 16'h0000;
    endcase
  endfunction

  task automatic port_record(int port);
    record_value(port, 0, {24'h0, port_ctrl[port] & 8'hF7});
    record_value(port, 1, {24'h0, port_login[port]});
    record_value(port, 2, {16'h0, port_link[port]});
    record_value(port, 3, {16'h0, port_credit[port]});
    record_value(port, 4, port_tx_frames[port]);
    record_value(port, 6, port_rx_frames[port]);
    for (int i = 0; i < 5; i++) begin
      record_value(port, 8 + i, {16'h0, port_small[port][i]});
    end
  endtask

  for (genvar port = 0; port < 4; port++) begin : gen_port_model
    logic req_meta;
    logic req_sync;
    int   tick = 0;

    always @(posedge lclk[port]) begin
      req_meta <= cfg_req[port];
      req_sync <= req_meta;
      tick++;

      // registers moving by themselves
      if (tick % 7 == 0) begin
        port_tx_frames[port] = port_tx_frames[port] + 32'd601;
      end
      if (tick % 5 == 0) begin
        port_rx_frames[port] = port_rx_frames[port] + 32'd1;
      end
      if (tick % 400 == 0) begin
        port_link[port] = 16'($urandom());
        port_credit[port] = 16'($urandom());
        port_small[port][tick / 400 % 5] = port_small[port][tick / 400 % 5] + 16'd1;
      end
      port_record(port);

      // register access
      if (port_hold[port]) begin
        cfg_ack[port] <= 1'b0;
      end else if (req_sync && !cfg_ack[port]) begin
        if (cfg_write[port]) begin
          if (cfg_addr[port] == 4'h0) begin
            port_ctrl[port] = cfg_wdata[port][7:0];
          end else if (cfg_addr[port] == 4'h1) begin
            port_login[port] = cfg_wdata[port][7:0];
          end
          port_writes[port][port_write_count[port] % 256] = {12'h0, cfg_addr[port], cfg_wdata[port]};
          port_write_count[port]++;
          port_record(port);
        end else begin
          sts_rdata[port] <= port_read(port, cfg_addr[port]);
        end
        cfg_ack[port] <= 1'b1;
      end else if (!req_sync && cfg_ack[port]) begin
        cfg_ack[port] <= 1'b0;
        sts_rdata[port] <= 16'($urandom());
      end
    end
  end

  // TOP STATUS INPUTS
  always @(posedge core_clk) begin
    if ($urandom_range(0, 299) == 0) begin
      free_slots <= 4'($urandom_range(0, 15));
      free_reserve <= 4'($urandom_range(0, 3));
      discards[$urandom_range(0, 3)] <= 16'($urandom());
    end
    record_value(4, 1, {24'h0, free_reserve, free_slots});
    for (int port = 0; port < 4; port++) begin
      record_value(4, 4 + port, {16'h0, discards[port]});
    end
  end

  // RING MASTER
  // Words go in at the falling edge of ring_clk and come out one cycle later.
  task automatic ring_packet(input logic [1:0] op, input logic [5:0] hops, input logic [7:0] addr,
                             input logic [15:0] data, output logic [15:0] out_header, output logic [15:0] out_data);
    @(negedge ring_clk);
    ring_in_start = 1'b1;
    ring_in_data = {op, hops, addr};
    @(negedge ring_clk);
    if (!ring_out_start) begin
      report("no header one cycle after the header went in");
    end
    out_header = ring_out_data;
    ring_in_start = 1'b0;
    ring_in_data = data;
    @(negedge ring_clk);
    if (ring_out_start) begin
      report("start flag with a data word");
    end
    out_data = ring_out_data;
    ring_in_data = 16'($urandom());
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [15:0] value);
    logic [15:0] header;
    ring_packet(OP_READ, 6'd0, addr, 16'hDEAD, header, value);
    checks++;
    if (header != {OP_DONE, 6'd0, addr}) begin
      report($sformatf("read of %02h came back with header %04h", addr, header));
    end
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data, output bit done);
    logic [15:0] header;
    logic [15:0] out_data;
    ring_packet(OP_WRITE, 6'd0, addr, data, header, out_data);
    checks++;
    done = header == {OP_DONE, 6'd0, addr};
    if (!done && header != {OP_WRITE, 6'd0, addr}) begin
      report($sformatf("write of %02h came back with header %04h", addr, header));
    end
    if (out_data != data) begin
      report($sformatf("write data %04h came back as %04h", data, out_data));
    end
  endtask

  task automatic idle_ring(int count);
    repeat (count) begin
      @(negedge ring_clk);
    end
  endtask

  // CHECKS
  logic [15:0] ring_view [4][2];                 // CTRL and LOGIN as last written over the ring

  task automatic check_status(int port, int offset);
    logic [15:0] value;
    ring_read(8'(16 * (port + 1) + offset), value);
    if (!was_recent(port, offset, {16'h0, value}, 32'h0000FFFF)) begin
      report($sformatf("port %0d offset %0h read %04h, not a value of the last 2 us", port, offset, value));
    end
  endtask

  task automatic check_counter(int port, int low_offset);
    logic [15:0] low;
    logic [15:0] high;
    ring_read(8'(16 * (port + 1) + low_offset), low);
    ring_read(8'(16 * (port + 1) + low_offset + 1), high);
    if (!was_recent(port, low_offset, {high, low}, 32'hFFFFFFFF)) begin
      report($sformatf("port %0d counter %0h read %04h_%04h, not a value of the last 2 us", port, low_offset, high, low));
    end
  endtask

  task automatic check_top(int offset);
    logic [15:0] value;
    ring_read(8'(offset), value);
    if (!was_recent(4, offset, {16'h0, value}, 32'h0000FFFF)) begin
      report($sformatf("top offset %0h read %04h, not a value of the last 2 us", offset, value));
    end
  endtask

  task automatic check_rw(int port, int offset);
    logic [15:0] value;
    ring_read(8'(16 * (port + 1) + offset), value);
    if (value != ring_view[port][offset]) begin
      report($sformatf("port %0d offset %0h read %04h, written %04h", port, offset, value, ring_view[port][offset]));
    end
  endtask

  // RUN
  initial begin
    logic [15:0] header;
    logic [15:0] value;
    logic [15:0] data;
    bit done;
    int seed;
    int expected_writes;
    int refused;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    checks = 0;
    refused = 0;
    for (int i = 0; i < 80; i++) begin
      history_count[i] = 0;
    end
    lclk_ps[0] = 1176;
    lclk_ps[1] = 2352;
    lclk_ps[2] = 1176;
    lclk_ps[3] = 2352;
    for (int port = 0; port < 4; port++) begin
      port_ctrl[port] = 8'h00;
      port_login[port] = 8'h03;
      port_link[port] = 16'h0004;
      port_credit[port] = 16'h0000;
      port_tx_frames[port] = 32'h0000_FF00 * (port + 1);
      port_rx_frames[port] = 32'h0001_FFE0 + 32'(port);
      for (int i = 0; i < 5; i++) begin
        port_small[port][i] = 16'(i);
      end
      port_hold[port] = 1'b0;
      port_write_count[port] = 0;
      ring_view[port][0] = 16'h0000;
      ring_view[port][1] = 16'h0003;
    end
    cfg_ack = '0;
    sts_rdata = '0;
    free_slots = 4'hF;
    free_reserve = 4'h3;
    discards = '0;
    ring_in_data = '0;
    ring_in_start = 1'b0;
    ring_srst_n = 1'b0;
    core_srst_n = 1'b0;

    #(20 * RING_PS);
    @(posedge core_clk);
    #1;
    core_srst_n = 1'b1;

    // The bench drives the node's synchronized reset, which comes two cycles after ring_rst_n.
    // Words keep moving in reset, and headers of the first two cycles after it pass as operation 0.
    @(negedge ring_clk);
    ring_in_start = 1'b1;
    ring_in_data = {OP_READ, 6'd0, 8'h00};
    @(negedge ring_clk);
    if (!ring_out_start || ring_out_data != {OP_NONE, 6'd0, 8'h00}) begin
      report($sformatf("read during ring reset came out as %04h", ring_out_data));
    end
    ring_in_start = 1'b0;
    ring_in_data = 16'h4321;
    @(posedge ring_clk);
    #1;
    ring_srst_n = 1'b1;
    for (int cycle = 1; cycle <= 3; cycle++) begin
      @(negedge ring_clk);
      if (cycle == 1 && ring_out_data != 16'h4321) begin
        report("data word during ring reset was changed");
      end
      if (cycle > 1 && ring_out_data != {OP_NONE, 6'd0, 8'h00}) begin
        report($sformatf("header in cycle %0d after ring reset came out as %04h", cycle - 1, ring_out_data));
      end
      ring_in_start = 1'b1;
      ring_in_data = {OP_READ, 6'd0, 8'h00};
    end
    @(negedge ring_clk);
    if (ring_out_data != {OP_DONE, 6'd0, 8'h00}) begin
      report($sformatf("read in the third cycle after ring reset came out as %04h", ring_out_data));
    end
    ring_in_start = 1'b0;
    ring_in_data = 16'h1234;
    @(negedge ring_clk);
    if (ring_out_data != 16'hFC1E) begin
      report($sformatf("first read after the hold-off returned %04h", ring_out_data));
    end
    checks += 5;
    idle_ring(4);

    // ID, and words with operations 0 and 3
    ring_read(8'h00, value);
    if (value != 16'hFC1E) begin
      report($sformatf("ID read %04h", value));
    end
    ring_packet(OP_NONE, 6'd5, 8'h11, 16'hAAAA, header, data);
    if (header != {OP_NONE, 6'd5, 8'h11} || data != 16'hAAAA) begin
      report("operation 0 packet changed");
    end
    ring_packet(OP_DONE, 6'd0, 8'h11, 16'h5555, header, data);
    if (header != {OP_DONE, 6'd0, 8'h11} || data != 16'h5555) begin
      report("operation 3 packet changed");
    end

    // hop counts: a packet for a later node passes with one hop less and no effect
    ring_packet(OP_WRITE, 6'd3, 8'h10, 16'h00F1, header, data);
    if (header != {OP_WRITE, 6'd2, 8'h10} || data != 16'h00F1) begin
      report($sformatf("write with three hops came out as %04h %04h", header, data));
    end
    ring_packet(OP_READ, 6'd1, 8'h00, 16'hBEEF, header, data);
    if (header != {OP_READ, 6'd0, 8'h00} || data != 16'hBEEF) begin
      report($sformatf("read with one hop came out as %04h %04h", header, data));
    end
    checks += 4;

    // status settles, then every register reads a recent value
    #(3 * FRESH_PS);
    for (int round = 0; round < 20; round++) begin
      for (int port = 0; port < 4; port++) begin
        check_status(port, 2);
        check_status(port, 3);
        check_counter(port, 4);
        check_counter(port, 6);
        for (int offset = 8; offset <= 12; offset++) begin
          check_status(port, offset);
        end
      end
      check_top(1);
      for (int port = 0; port < 4; port++) begin
        check_top(4 + port);
      end
      idle_ring($urandom_range(0, 40));
    end

    // counters read many times, so that some copies were taken across a carry of the low half
    for (int round = 0; round < 200; round++) begin
      for (int port = 0; port < 4; port++) begin
        check_counter(port, 4);
      end
      idle_ring($urandom_range(20, 80));
    end

    // a high-half read returns the sample of the last low-half read
    ring_read(8'h14, value);
    data = value;
    ring_read(8'h15, value);
    #(FRESH_PS);
    ring_read(8'h15, header);
    if (header != value) begin
      report("high half changed without a new low-half read");
    end

    // writes, read back at once
    for (int i = 0; i < 40; i++) begin
      int port;
      int offset;
      port = $urandom_range(0, 3);
      offset = $urandom_range(0, 1);
      data = 16'($urandom());
      ring_write(8'(16 * (port + 1) + offset), data, done);
      while (!done) begin
        refused++;
        idle_ring(20);
        ring_write(8'(16 * (port + 1) + offset), data, done);
      end
      ring_view[port][offset] = offset == 0 ? data & 16'h00F7 : data & 16'h00FF;
      check_rw(port, offset);
      idle_ring($urandom_range(0, 30));
      check_rw(port, offset);
    end
    #(3 * FRESH_PS);
    for (int port = 0; port < 4; port++) begin
      check_rw(port, 0);
      check_rw(port, 1);
      if ((port_ctrl[port] & 8'hF7) != ring_view[port][0][7:0] || port_login[port] != ring_view[port][1][7:0]) begin
        report($sformatf("port %0d holds CTRL %02h LOGIN %02h after the writes", port, port_ctrl[port], port_login[port]));
      end
    end

    // a port that does not answer: four writes wait, the fifth is refused, writes to another port
    // pass meanwhile, then all four land in order
    port_hold[2] = 1'b1;
    #(FRESH_PS);
    expected_writes = port_write_count[2];
    for (int i = 0; i < 5; i++) begin
      ring_write(8'h30, 16'(8'h10 + i), done);
      if (i < 4 && !done) begin
        report($sformatf("write %0d to a held port refused", i));
      end
      if (i < 4 && done) begin
        ring_view[2][0] = 16'(8'h10 + i) & 16'h00F7;
      end
      if (i == 4 && done) begin
        report("fifth write to a held port taken");
      end
    end
    checks++;
    ring_write(8'h41, 16'h0022, done);
    if (!done) begin
      report("write to another port refused while a held port's queue is full");
    end
    ring_view[3][1] = 16'h0022;
    check_rw(2, 0);
    idle_ring(50);
    checks++;
    if (port_login[3] != 8'h22) begin
      report($sformatf("write to another port waits behind a held port, LOGIN %02h", port_login[3]));
    end
    port_hold[2] = 1'b0;
    #(FRESH_PS);
    if (port_write_count[2] != expected_writes + 4) begin
      report($sformatf("held port took %0d writes, expected 4", port_write_count[2] - expected_writes));
    end
    for (int i = 0; i < 4; i++) begin
      int entry;
      entry = port_writes[2][(port_write_count[2] - 4 + i) % 256];
      if (entry != {12'h0, 4'h0, 16'(8'h10 + i)}) begin
        report($sformatf("held port write %0d was %08h", i, entry));
      end
    end
    ring_write(8'h41, 16'h0024, done);
    if (!done) begin
      report("write refused after the queue drained");
    end
    ring_view[3][1] = 16'h0024;
    #(3 * FRESH_PS);
    check_rw(2, 0);
    check_rw(3, 1);

    // the port's own register changes (its lclk reset) reach the copy within 2 us
    port_ctrl[1] = 8'h00;
    port_login[1] = 8'h03;
    ring_view[1][0] = 16'h0000;
    ring_view[1][1] = 16'h0003;
    #(FRESH_PS + 20 * RING_PS);
    check_rw(1, 0);
    check_rw(1, 1);

    // core reset alone: a write queued meanwhile lands afterwards, and the copies stay readable
    core_srst_n = 1'b0;
    ring_write(8'h20, 16'h0045, done);
    if (!done) begin
      report("write refused during a core reset");
    end
    ring_view[1][0] = 16'h0045;
    check_rw(1, 0);
    #(200000);
    @(posedge core_clk);
    #1;
    core_srst_n = 1'b1;
    #(3 * FRESH_PS);
    check_rw(1, 0);
    if (port_ctrl[1] != 8'h45) begin
      report($sformatf("write queued during core reset not carried out, CTRL %02h", port_ctrl[1]));
    end

    // core resets of 40 to 340 ns while CTRL of one port is read back to back: every read returns
    // the written value
    for (int round = 0; round < 8; round++) begin
      int  port;
      int  wrong;
      bit  reading;
      port = round % 4;
      wrong = 0;
      reading = 1'b1;
      fork
        begin
          #($urandom_range(50000, 150000));
          core_srst_n = 1'b0;
          #(40000 + 40000 * round + $urandom_range(0, 20000));
          @(posedge core_clk);
          #1;
          core_srst_n = 1'b1;
          #(300000);
          reading = 1'b0;
        end
        while (reading) begin
          ring_read(8'(16 * (port + 1)), value);
          if (value != ring_view[port][0]) begin
            wrong++;
          end
        end
      join
      checks++;
      if (wrong != 0) begin
        report($sformatf("CTRL of port %0d read wrong %0d times around a core reset", port, wrong));
      end
      idle_ring(20);
    end

    // ring reset alone: copies refill from the ports, no register changes
    ring_srst_n = 1'b0;
    #(200000);
    @(posedge ring_clk);
    #1;
    ring_srst_n = 1'b1;
    idle_ring(6);
    ring_read(8'h20, value);
    if (value != 16'h0000 && value != 16'h0045) begin
      report($sformatf("CTRL copy after ring reset %04h", value));
    end
    #(3 * FRESH_PS);
    check_rw(1, 0);
    for (int port = 0; port < 4; port++) begin
      check_rw(port, 0);
      check_rw(port, 1);
      check_status(port, 2);
      check_counter(port, 4);
    end
    if (port_ctrl[1] != 8'h45) begin
      report("ring reset changed a port register");
    end

    $display("checks %0d, writes refused on a full queue and sent again %0d, errors %0d", checks, refused, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
