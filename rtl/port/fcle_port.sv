// One Fibre Channel port: word alignment, framing, credit and the crossings to the core clock.
module fcle_port #(
  parameter int CDC_DEPTH = 8                   // 6 to 12; 8 covers the round trip with a late synchronizer on each side
) (
  // CLOCKS AND TEST
  input  logic        lclk64,
  input  logic        lclk32,
  input  logic        core_clk,             // already bypassed to scan_clk at the top
  input  logic        rx_clk,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // RESETS
  input  logic        link_rst_n,           // asynchronous, for the port's lclk domain
  input  logic        rx_rst_n,             // asynchronous, for the rx_clk domain
  input  logic        core_srst_n,          // synchronous to core_clk, from the top's synchronizer

  // PCS RECEIVE (rx_clk)
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_ctrl,

  // PCS TRANSMIT (pcs_tx_clk)
  output logic        pcs_tx_clk,
  output logic [63:0] tx_data,
  output logic [7:0]  tx_ctrl,

  // RECEIVE STREAM TO THE POOL (core_clk)
  output logic        rxq_valid,
  input  logic        rxq_ready,
  output logic [63:0] rxq_data,
  output logic        rxq_sof,
  output logic        rxq_eof,
  output logic        rxq_half,             // last beat holds one word, in bits 31:0
  output logic [1:0]  rxq_code,             // SOF code on the first beat, EOF code on the last
  output logic [1:0]  rxq_status,           // on the last beat: CRC error, frame error

  // TRANSMIT STREAM FROM THE BUFFER (core_clk)
  input  logic        txq_valid,
  output logic        txq_ready,
  input  logic [63:0] txq_data,
  input  logic        txq_sof,
  input  logic        txq_eof,
  input  logic        txq_half,
  input  logic [1:0]  txq_code,

  // CREDIT RETURN AND LINK FLUSH (core_clk)
  input  logic [5:0]  rdy_count,            // Gray count of R_RDYs owed to the peer
  output logic        flush_req,            // register in the lclk domain
  input  logic        flush_ack,

  // REGISTER ACCESS (core_clk), four-phase
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,              // register in the lclk domain
  output logic [15:0] sts_rdata             // stable while cfg_ack is high
);

  // CLOCKS
  logic lclk;
  logic rx_clk_root;
  logic link_srst_n;
  logic speed;
  logic speed_in_use;

  port_clocking u_clocking (
    .lclk64       (lclk64),
    .lclk32       (lclk32),
    .rx_clk       (rx_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .link_rst_n   (link_rst_n),
    .link_srst_n  (link_srst_n),
    .speed        (speed),
    .lclk         (lclk),
    .rx_clk_root  (rx_clk_root),
    .speed_in_use (speed_in_use)
  );

  assign pcs_tx_clk = lclk;

  // RESETS
  logic rx_srst_n;
  logic rx_ok;
  logic core_ok;

  reset_sync u_link_reset (
    .clk       (lclk),
    .arst_n    (link_rst_n),
    .test_mode (test_mode),
    .srst_n    (link_srst_n)
  );

  reset_sync u_rx_reset (
    .clk       (rx_clk_root),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .srst_n    (rx_srst_n)
  );

  sync_bit u_rx_seen (
    .clk    (lclk),
    .srst_n (link_srst_n),
    .d      (rx_srst_n),
    .q      (rx_ok)
  );

  sync_bit u_core_seen (
    .clk    (lclk),
    .srst_n (link_srst_n),
    .d      (core_srst_n),
    .q      (core_ok)
  );

  // WORD ALIGNMENT (rx_clk)
  logic        al_valid;
  logic [63:0] al_data;
  logic [3:0]  al_kind0;
  logic [3:0]  al_kind1;
  logic [1:0]  al_code0;
  logic [1:0]  al_code1;
  logic        al_lock;

  rx_align u_rx_align (
    .clk      (rx_clk_root),
    .srst_n   (rx_srst_n),
    .rx_data  (rx_data),
    .rx_ctrl  (rx_ctrl),
    .al_valid (al_valid),
    .al_data  (al_data),
    .al_kind0 (al_kind0),
    .al_kind1 (al_kind1),
    .al_code0 (al_code0),
    .al_code1 (al_code1),
    .al_lock  (al_lock)
  );

  // ELASTIC STORE (rx_clk to lclk)
  logic        ew_valid;
  logic [63:0] ew_data;
  logic [3:0]  ew_kind0;
  logic [3:0]  ew_kind1;
  logic [1:0]  ew_code0;
  logic [1:0]  ew_code1;
  logic        ew_lock;

  rx_elastic u_rx_elastic (
    .rx_clk      (rx_clk_root),
    .rx_srst_n   (rx_srst_n),
    .al_valid    (al_valid),
    .al_data     (al_data),
    .al_kind0    (al_kind0),
    .al_kind1    (al_kind1),
    .al_code0    (al_code0),
    .al_code1    (al_code1),
    .al_lock     (al_lock),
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

  // FRAME RECEPTION AND CRC CHECK
  logic        link_active;
  logic        rx_fifo_ready;
  logic        fr_valid;
  logic [63:0] fr_data;
  logic        fr_sof;
  logic        fr_eof;
  logic        fr_half;
  logic [1:0]  fr_code;
  logic [1:0]  fr_status;
  logic        fr_idle;
  logic [1:0]  ev_rrdy;
  logic        ev_bbscs;
  logic        ev_bbscr;
  logic        ev_sof;
  logic        ev_rrdy_after;
  logic        ev_sof_after;
  logic        ev_lr;
  logic        ev_lrr;
  logic        ev_idle;
  logic        ev_nos_ols;

  rx_crc_check u_rx_crc_check (
    .clk           (lclk),
    .srst_n        (link_srst_n),
    .ew_valid      (ew_valid),
    .ew_data       (ew_data),
    .ew_kind0      (ew_kind0),
    .ew_kind1      (ew_kind1),
    .ew_code0      (ew_code0),
    .ew_code1      (ew_code1),
    .link_active   (link_active),
    .fifo_full     (!rx_fifo_ready),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fr_sof        (fr_sof),
    .fr_eof        (fr_eof),
    .fr_half       (fr_half),
    .fr_code       (fr_code),
    .fr_status     (fr_status),
    .fr_idle       (fr_idle),
    .ev_rrdy       (ev_rrdy),
    .ev_bbscs      (ev_bbscs),
    .ev_bbscr      (ev_bbscr),
    .ev_sof        (ev_sof),
    .ev_rrdy_after (ev_rrdy_after),
    .ev_sof_after  (ev_sof_after),
    .ev_lr         (ev_lr),
    .ev_lrr        (ev_lrr),
    .ev_idle       (ev_idle),
    .ev_nos_ols    (ev_nos_ols)
  );

  // RECEIVE FIFO (lclk to core_clk)
  logic rx_fifo_empty;

  cdc_fifo #(
    .WIDTH      (71),
    .DEPTH      (CDC_DEPTH),
    .CLEAR_MASK (71'h7 << 64)               // rxq_half, rxq_eof, rxq_sof
  ) u_rx_fifo (
    .wr_clk    (lclk),
    .wr_srst_n (link_srst_n),
    .wr_valid  (fr_valid),
    .wr_ready  (rx_fifo_ready),
    .wr_data   ({fr_status, fr_code, fr_half, fr_eof, fr_sof, fr_data}),
    .wr_empty  (rx_fifo_empty),
    .rd_clk    (core_clk),
    .rd_srst_n (core_srst_n),
    .rd_valid  (rxq_valid),
    .rd_ready  (rxq_ready),
    .rd_data   ({rxq_status, rxq_code, rxq_half, rxq_eof, rxq_sof, rxq_data})
  );

  // TRANSMIT FIFO (core_clk to lclk)
  logic        tx_write_valid;
  logic        tx_write_ready;
  logic        tx_fifo_valid;
  logic        tx_fifo_ready;
  logic [63:0] tx_fifo_data;
  logic        tx_fifo_sof;
  logic        tx_fifo_eof;
  logic        tx_fifo_half;
  logic [1:0]  tx_fifo_code;
  logic        unused_tx_fifo_empty;

  cdc_fifo #(
    .WIDTH (69),
    .DEPTH (CDC_DEPTH)
  ) u_tx_fifo (
    .wr_clk    (core_clk),
    .wr_srst_n (core_srst_n),
    .wr_valid  (tx_write_valid),
    .wr_ready  (tx_write_ready),
    .wr_data   ({txq_code, txq_half, txq_eof, txq_sof, txq_data}),
    .wr_empty  (unused_tx_fifo_empty),
    .rd_clk    (lclk),
    .rd_srst_n (link_srst_n),
    .rd_valid  (tx_fifo_valid),
    .rd_ready  (tx_fifo_ready),
    .rd_data   ({tx_fifo_code, tx_fifo_half, tx_fifo_eof, tx_fifo_sof, tx_fifo_data})
  );

  // REGISTERS
  logic        enable;
  logic        fill_arb;
  logic        reset_request;
  logic [3:0]  bb_sc_n;
  logic [7:0]  login_credit;
  logic [2:0]  link_state;
  logic [7:0]  credit_available;
  logic [7:0]  bb_credit_cnt;
  logic [5:0]  rrdy_owed;
  logic [15:0] recovery_owed;
  logic        frame_start;
  logic        restore_valid;
  logic [14:0] restore_amount;
  logic        recovery_rrdy_sent;
  logic        link_reset_done;

  port_regs u_regs (
    .clk              (lclk),
    .srst_n           (link_srst_n),
    .core_ok          (core_ok),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .sts_rdata        (sts_rdata),
    .enable           (enable),
    .speed            (speed),
    .fill_arb         (fill_arb),
    .reset_request    (reset_request),
    .bb_sc_n          (bb_sc_n),
    .login_credit     (login_credit),
    .link_state       (link_state),
    .word_lock        (ew_lock),
    .speed_in_use     (speed_in_use),
    .credit_available (credit_available),
    .bb_credit_cnt    (bb_credit_cnt),
    .rrdy_owed        (rrdy_owed),
    .recovery_owed    (recovery_owed),
    .tx_frame         (frame_start),
    .rx_frame         (fr_valid & fr_eof),
    .crc_error        (fr_valid & fr_eof & fr_status[fcle_pkg::STATUS_CRC_ERROR]),
    .frame_error      (fr_valid & fr_eof & fr_status[fcle_pkg::STATUS_FRAME_ERROR]),
    .restore_valid    (restore_valid),
    .restore_amount   (restore_amount),
    .rrdy_resent      (recovery_rrdy_sent),
    .link_reset_done  (link_reset_done)
  );

  // LINK CONTROL
  logic [1:0] send_code;
  logic       credit_clear;
  logic       rrdy_req;
  logic       rrdy_sent;
  logic       recovery_rrdy_req;

  link_ctrl u_link_ctrl (
    .clk                (lclk),
    .srst_n             (link_srst_n),
    .enable             (enable),
    .reset_request      (reset_request),
    .rx_ok              (rx_ok),
    .core_ok            (core_ok),
    .rx_lr              (ev_lr),
    .rx_lrr             (ev_lrr),
    .rx_idle            (ev_idle),
    .rx_nos_ols         (ev_nos_ols),
    .rx_frame_idle      (fr_idle),
    .rx_fifo_empty      (rx_fifo_empty),
    .flush_req          (flush_req),
    .flush_ack          (flush_ack),
    .rdy_count          (rdy_count),
    .link_active        (link_active),
    .send_code          (send_code),
    .credit_clear       (credit_clear),
    .rrdy_req           (rrdy_req),
    .rrdy_sent          (rrdy_sent),
    .recovery_rrdy_req  (recovery_rrdy_req),
    .recovery_rrdy_sent (recovery_rrdy_sent),
    .link_state         (link_state),
    .rrdy_owed          (rrdy_owed),
    .link_reset_done    (link_reset_done)
  );

  // CREDIT
  logic credit_ok;
  logic bbscs_req;
  logic bbscr_req;
  logic bbscs_sent;
  logic bbscr_sent;

  credit_engine u_credit (
    .clk                (lclk),
    .srst_n             (link_srst_n),
    .login_credit       (login_credit),
    .bb_sc_n            (bb_sc_n),
    .link_active        (link_active),
    .clear              (credit_clear),
    .frame_start        (frame_start),
    .rrdy_sent          (rrdy_sent),
    .recovery_rrdy_sent (recovery_rrdy_sent),
    .bbscs_sent         (bbscs_sent),
    .bbscr_sent         (bbscr_sent),
    .credit_ok          (credit_ok),
    .bbscs_req          (bbscs_req),
    .bbscr_req          (bbscr_req),
    .recovery_rrdy_req  (recovery_rrdy_req),
    .rx_rrdy_count      (ev_rrdy),
    .rx_sof             (ev_sof),
    .rx_bbscs           (ev_bbscs),
    .rx_bbscr           (ev_bbscr),
    .rx_rrdy_after      (ev_rrdy_after),
    .rx_sof_after       (ev_sof_after),
    .bb_credit_cnt      (bb_credit_cnt),
    .credit_available   (credit_available),
    .recovery_owed      (recovery_owed),
    .restore_valid      (restore_valid),
    .restore_amount     (restore_amount)
  );

  // FRAMER
  tx_framer u_framer (
    .clk         (lclk),
    .srst_n      (link_srst_n),
    .fifo_valid  (tx_fifo_valid),
    .fifo_ready  (tx_fifo_ready),
    .fifo_data   (tx_fifo_data),
    .fifo_sof    (tx_fifo_sof),
    .fifo_eof    (tx_fifo_eof),
    .fifo_half   (tx_fifo_half),
    .fifo_code   (tx_fifo_code),
    .link_active (link_active),
    .send_code   (send_code),
    .fill_arb    (fill_arb),
    .credit_ok   (credit_ok),
    .rrdy_req    (rrdy_req),
    .bbscs_req   (bbscs_req),
    .bbscr_req   (bbscr_req),
    .frame_start (frame_start),
    .rrdy_sent   (rrdy_sent),
    .bbscs_sent  (bbscs_sent),
    .bbscr_sent  (bbscr_sent),
    .tx_data     (tx_data),
    .tx_ctrl     (tx_ctrl)
  );

  // TRANSMIT ADMISSION
  // A frame enters the transmit FIFO only when the link is active with credit for it, so frames
  // that wait for the link or for credit stay in the top's region, which keeps them through
  // link_rst_n.
  tx_admit u_tx_admit (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .txq_valid        (txq_valid),
    .txq_eof          (txq_eof),
    .txq_ready        (txq_ready),
    .fifo_ready       (tx_write_ready),
    .fifo_valid       (tx_write_valid),
    .lclk             (lclk),
    .link_srst_n      (link_srst_n),
    .link_active      (link_active),
    .credit_ok        (credit_ok),
    .credit_available (credit_available),
    .frame_start      (frame_start)
  );

  // SCAN
  // The chains are stitched in the layout, which drives scan_out from them.
  assign scan_out = 4'd0;

endmodule
