// Four-port 64GFC/32GFC Fibre Channel link engine with a shared receive pool.
module zinnia_fcle (
  // CLOCKS
  input  logic         core_clk,
  input  logic         lclk64,
  input  logic         lclk32,
  input  logic         ring_clk,
  input  logic         scan_clk,

  // RESETS
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [3:0]   link_rst_n,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // PCS, PORT 0
  input  logic         pcs0_rx_clk,
  input  logic         pcs0_rx_rst_n,
  input  logic [63:0]  pcs0_rx_data,
  input  logic [7:0]   pcs0_rx_ctrl,
  output logic         pcs0_tx_clk,
  output logic [63:0]  pcs0_tx_data,
  output logic [7:0]   pcs0_tx_ctrl,

  // PCS, PORT 1
  input  logic         pcs1_rx_clk,
  input  logic         pcs1_rx_rst_n,
  input  logic [63:0]  pcs1_rx_data,
  input  logic [7:0]   pcs1_rx_ctrl,
  output logic         pcs1_tx_clk,
  output logic [63:0]  pcs1_tx_data,
  output logic [7:0]   pcs1_tx_ctrl,

  // PCS, PORT 2
  input  logic         pcs2_rx_clk,
  input  logic         pcs2_rx_rst_n,
  input  logic [63:0]  pcs2_rx_data,
  input  logic [7:0]   pcs2_rx_ctrl,
  output logic         pcs2_tx_clk,
  output logic [63:0]  pcs2_tx_data,
  output logic [7:0]   pcs2_tx_ctrl,

  // PCS, PORT 3
  input  logic         pcs3_rx_clk,
  input  logic         pcs3_rx_rst_n,
  input  logic [63:0]  pcs3_rx_data,
  input  logic [7:0]   pcs3_rx_ctrl,
  output logic         pcs3_tx_clk,
  output logic [63:0]  pcs3_tx_data,
  output logic [7:0]   pcs3_tx_ctrl,

  // HOST TRANSMIT
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,
  input  logic [3:0]   s_axis_tuser,        // SOF code on the first beat, EOF code in 3:2 on the last
  output logic [3:0]   s_axis_room,

  // HOST RECEIVE
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tdest,
  output logic [5:0]   m_axis_tuser,        // codes as s_axis_tuser, then CRC error and frame error

  // REGISTER RING
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_start,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_start
);

  // CLOCK ROOTS
  // In test mode scan_clk replaces core_clk and ring_clk here. The ports take the bypassed
  // core_clk and bypass their own lclk and rx_clk.
  logic core_clock;
  logic ring_clock;

  clock_bypass u_core_bypass (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_bypass u_ring_bypass (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  // RESETS
  logic core_srst_n;
  logic ring_srst_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .srst_n    (core_srst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .srst_n    (ring_srst_n)
  );

  // PORT SIGNALS
  logic [3:0]        pcs_rx_clk;
  logic [3:0]        pcs_rx_rst_n;
  logic [3:0][63:0]  pcs_rx_data;
  logic [3:0][7:0]   pcs_rx_ctrl;
  logic [3:0]        pcs_tx_clk;
  logic [3:0][63:0]  pcs_tx_data;
  logic [3:0][7:0]   pcs_tx_ctrl;

  logic [3:0]        rxq_valid;
  logic [3:0]        rxq_ready;
  logic [3:0][63:0]  rxq_data;
  logic [3:0]        rxq_sof;
  logic [3:0]        rxq_eof;
  logic [3:0]        rxq_half;
  logic [3:0][1:0]   rxq_code;
  logic [3:0][1:0]   rxq_status;

  logic [3:0]        txq_valid;
  logic [3:0]        txq_ready;
  logic [3:0][63:0]  txq_data;
  logic [3:0]        txq_sof;
  logic [3:0]        txq_eof;
  logic [3:0]        txq_half;
  logic [3:0][1:0]   txq_code;

  logic [3:0][5:0]   rdy_count;
  logic [3:0]        flush_req;                // lclk registers in the ports
  logic [3:0]        flush_seen;               // in core_clk
  logic [3:0]        flush_ack;
  logic [3:0]        pool_flush_done;
  logic [3:0]        buffer_flush_done;

  logic [3:0]        cfg_req;
  logic [3:0]        cfg_write;
  logic [3:0][3:0]   cfg_addr;
  logic [3:0][15:0]  cfg_wdata;
  logic [3:0]        cfg_ack;
  logic [3:0][15:0]  sts_rdata;

  assign pcs_rx_clk = {pcs3_rx_clk, pcs2_rx_clk, pcs1_rx_clk, pcs0_rx_clk};
  assign pcs_rx_rst_n = {pcs3_rx_rst_n, pcs2_rx_rst_n, pcs1_rx_rst_n, pcs0_rx_rst_n};
  assign pcs_rx_data = {pcs3_rx_data, pcs2_rx_data, pcs1_rx_data, pcs0_rx_data};
  assign pcs_rx_ctrl = {pcs3_rx_ctrl, pcs2_rx_ctrl, pcs1_rx_ctrl, pcs0_rx_ctrl};

  assign pcs0_tx_clk = pcs_tx_clk[0];
  assign pcs1_tx_clk = pcs_tx_clk[1];
  assign pcs2_tx_clk = pcs_tx_clk[2];
  assign pcs3_tx_clk = pcs_tx_clk[3];
  assign pcs0_tx_data = pcs_tx_data[0];
  assign pcs1_tx_data = pcs_tx_data[1];
  assign pcs2_tx_data = pcs_tx_data[2];
  assign pcs3_tx_data = pcs_tx_data[3];
  assign pcs0_tx_ctrl = pcs_tx_ctrl[0];
  assign pcs1_tx_ctrl = pcs_tx_ctrl[1];
  assign pcs2_tx_ctrl = pcs_tx_ctrl[2];
  assign pcs3_tx_ctrl = pcs_tx_ctrl[3];

  // SCAN
  // Each port brings out its own four chains. The top's chains on bits 19:16 are stitched in
  // the layout, which also drives these outputs.
  assign scan_out[19:16] = 4'd0;

  // PORTS
  fcle_port u_port0 (
    .lclk64      (lclk64),
    .lclk32      (lclk32),
    .core_clk    (core_clock),
    .rx_clk      (pcs_rx_clk[0]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .link_rst_n  (link_rst_n[0]),
    .rx_rst_n    (pcs_rx_rst_n[0]),
    .core_srst_n (core_srst_n),
    .rx_data     (pcs_rx_data[0]),
    .rx_ctrl     (pcs_rx_ctrl[0]),
    .pcs_tx_clk  (pcs_tx_clk[0]),
    .tx_data     (pcs_tx_data[0]),
    .tx_ctrl     (pcs_tx_ctrl[0]),
    .rxq_valid   (rxq_valid[0]),
    .rxq_ready   (rxq_ready[0]),
    .rxq_data    (rxq_data[0]),
    .rxq_sof     (rxq_sof[0]),
    .rxq_eof     (rxq_eof[0]),
    .rxq_half    (rxq_half[0]),
    .rxq_code    (rxq_code[0]),
    .rxq_status  (rxq_status[0]),
    .txq_valid   (txq_valid[0]),
    .txq_ready   (txq_ready[0]),
    .txq_data    (txq_data[0]),
    .txq_sof     (txq_sof[0]),
    .txq_eof     (txq_eof[0]),
    .txq_half    (txq_half[0]),
    .txq_code    (txq_code[0]),
    .rdy_count   (rdy_count[0]),
    .flush_req   (flush_req[0]),
    .flush_ack   (flush_ack[0]),
    .cfg_req     (cfg_req[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_ack     (cfg_ack[0]),
    .sts_rdata   (sts_rdata[0])
  );

  fcle_port u_port1 (
    .lclk64      (lclk64),
    .lclk32      (lclk32),
    .core_clk    (core_clock),
    .rx_clk      (pcs_rx_clk[1]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .link_rst_n  (link_rst_n[1]),
    .rx_rst_n    (pcs_rx_rst_n[1]),
    .core_srst_n (core_srst_n),
    .rx_data     (pcs_rx_data[1]),
    .rx_ctrl     (pcs_rx_ctrl[1]),
    .pcs_tx_clk  (pcs_tx_clk[1]),
    .tx_data     (pcs_tx_data[1]),
    .tx_ctrl     (pcs_tx_ctrl[1]),
    .rxq_valid   (rxq_valid[1]),
    .rxq_ready   (rxq_ready[1]),
    .rxq_data    (rxq_data[1]),
    .rxq_sof     (rxq_sof[1]),
    .rxq_eof     (rxq_eof[1]),
    .rxq_half    (rxq_half[1]),
    .rxq_code    (rxq_code[1]),
    .rxq_status  (rxq_status[1]),
    .txq_valid   (txq_valid[1]),
    .txq_ready   (txq_ready[1]),
    .txq_data    (txq_data[1]),
    .txq_sof     (txq_sof[1]),
    .txq_eof     (txq_eof[1]),
    .txq_half    (txq_half[1]),
    .txq_code    (txq_code[1]),
    .rdy_count   (rdy_count[1]),
    .flush_req   (flush_req[1]),
    .flush_ack   (flush_ack[1]),
    .cfg_req     (cfg_req[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_ack     (cfg_ack[1]),
    .sts_rdata   (sts_rdata[1])
  );

  fcle_port u_port2 (
    .lclk64      (lclk64),
    .lclk32      (lclk32),
    .core_clk    (core_clock),
    .rx_clk      (pcs_rx_clk[2]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .link_rst_n  (link_rst_n[2]),
    .rx_rst_n    (pcs_rx_rst_n[2]),
    .core_srst_n (core_srst_n),
    .rx_data     (pcs_rx_data[2]),
    .rx_ctrl     (pcs_rx_ctrl[2]),
    .pcs_tx_clk  (pcs_tx_clk[2]),
    .tx_data     (pcs_tx_data[2]),
    .tx_ctrl     (pcs_tx_ctrl[2]),
    .rxq_valid   (rxq_valid[2]),
    .rxq_ready   (rxq_ready[2]),
    .rxq_data    (rxq_data[2]),
    .rxq_sof     (rxq_sof[2]),
    .rxq_eof     (rxq_eof[2]),
    .rxq_half    (rxq_half[2]),
    .rxq_code    (rxq_code[2]),
    .rxq_status  (rxq_status[2]),
    .txq_valid   (txq_valid[2]),
    .txq_ready   (txq_ready[2]),
    .txq_data    (txq_data[2]),
    .txq_sof     (txq_sof[2]),
    .txq_eof     (txq_eof[2]),
    .txq_half    (txq_half[2]),
    .txq_code    (txq_code[2]),
    .rdy_count   (rdy_count[2]),
    .flush_req   (flush_req[2]),
    .flush_ack   (flush_ack[2]),
    .cfg_req     (cfg_req[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_ack     (cfg_ack[2]),
    .sts_rdata   (sts_rdata[2])
  );

  fcle_port u_port3 (
    .lclk64      (lclk64),
    .lclk32      (lclk32),
    .core_clk    (core_clock),
    .rx_clk      (pcs_rx_clk[3]),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .link_rst_n  (link_rst_n[3]),
    .rx_rst_n    (pcs_rx_rst_n[3]),
    .core_srst_n (core_srst_n),
    .rx_data     (pcs_rx_data[3]),
    .rx_ctrl     (pcs_rx_ctrl[3]),
    .pcs_tx_clk  (pcs_tx_clk[3]),
    .tx_data     (pcs_tx_data[3]),
    .tx_ctrl     (pcs_tx_ctrl[3]),
    .rxq_valid   (rxq_valid[3]),
    .rxq_ready   (rxq_ready[3]),
    .rxq_data    (rxq_data[3]),
    .rxq_sof     (rxq_sof[3]),
    .rxq_eof     (rxq_eof[3]),
    .rxq_half    (rxq_half[3]),
    .rxq_code    (rxq_code[3]),
    .rxq_status  (rxq_status[3]),
    .txq_valid   (txq_valid[3]),
    .txq_ready   (txq_ready[3]),
    .txq_data    (txq_data[3]),
    .txq_sof     (txq_sof[3]),
    .txq_eof     (txq_eof[3]),
    .txq_half    (txq_half[3]),
    .txq_code    (txq_code[3]),
    .rdy_count   (rdy_count[3]),
    .flush_req   (flush_req[3]),
    .flush_ack   (flush_ack[3]),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_ack     (cfg_ack[3]),
    .sts_rdata   (sts_rdata[3])
  );

  // FLUSH HANDSHAKE
  // flush_ack rises once both the pool and the buffer have flushed the port. While the port's
  // lclk domain is in reset its request is dropped and flush_ack stays low.
  logic [3:0] link_up;                         // link_rst_n in core_clk
  logic [3:0] flush_request;

  for (genvar port = 0; port < 4; port++) begin : gen_flush
    sync_bit u_flush_sync (
      .clk    (core_clock),
      .srst_n (core_srst_n),
      .d      (flush_req[port]),
      .q      (flush_seen[port])
    );

    sync_bit u_link_sync (
      .clk    (core_clock),
      .srst_n (core_srst_n),
      .d      (link_rst_n[port]),
      .q      (link_up[port])
    );
  end

  assign flush_request = flush_seen & link_up;

  always_ff @(posedge core_clock) begin
    if (!core_srst_n) begin
      flush_ack <= '0;
    end else begin
      flush_ack <= pool_flush_done & buffer_flush_done & link_up;
    end
  end

  // RECEIVE POOL
  logic [3:0][15:0] discards;
  logic [3:0]       free_slots;
  logic [3:0]       free_reserve;

  rx_pool u_rx_pool (
    .core_clk      (core_clock),
    .core_srst_n   (core_srst_n),
    .rxq_valid     (rxq_valid),
    .rxq_ready     (rxq_ready),
    .rxq_data      (rxq_data),
    .rxq_sof       (rxq_sof),
    .rxq_eof       (rxq_eof),
    .rxq_half      (rxq_half),
    .rxq_code      (rxq_code),
    .rxq_status    (rxq_status),
    .rdy_count     (rdy_count),
    .flush_req     (flush_request),
    .flush_done    (pool_flush_done),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .discards      (discards),
    .free_slots    (free_slots),
    .free_reserve  (free_reserve)
  );

  // HOST TRANSMIT
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [1:0]   beat_port;
  logic         beat_first;
  logic         beat_last;
  logic [1:0]   beat_sof_code;
  logic [1:0]   beat_eof_code;
  logic [3:0]   beat_words;
  logic         book_valid;
  logic [1:0]   book_port;
  logic         book_first;

  axis_tx_in u_axis_tx_in (
    .clk           (core_clock),
    .srst_n        (core_srst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_port     (beat_port),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_sof_code (beat_sof_code),
    .beat_eof_code (beat_eof_code),
    .beat_words    (beat_words),
    .book_valid    (book_valid),
    .book_port     (book_port),
    .book_first    (book_first)
  );

  tx_buffer u_tx_buffer (
    .clk           (core_clock),
    .srst_n        (core_srst_n),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_port     (beat_port),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_sof_code (beat_sof_code),
    .beat_eof_code (beat_eof_code),
    .beat_words    (beat_words),
    .book_valid    (book_valid),
    .book_port     (book_port),
    .book_first    (book_first),
    .room          (s_axis_room),
    .txq_valid     (txq_valid),
    .txq_ready     (txq_ready),
    .txq_data      (txq_data),
    .txq_sof       (txq_sof),
    .txq_eof       (txq_eof),
    .txq_half      (txq_half),
    .txq_code      (txq_code),
    .flush_req     (flush_request),
    .flush_done    (buffer_flush_done)
  );

  // REGISTER RING
  logic [3:0]       wr_req;
  logic [3:0][3:0]  wr_addr;
  logic [3:0][15:0] wr_data;
  logic [3:0]       wr_ack;
  logic [4:0]       st_req;
  logic [4:0][3:0]  st_offset;
  logic [4:0][31:0] st_data;
  logic [4:0]       st_ack;

  ring_node u_ring_node (
    .clk            (ring_clock),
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
    .clk          (core_clock),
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

endmodule
