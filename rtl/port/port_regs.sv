// Port registers in the lclk domain and their four-phase access from the core side.
module port_regs
  import fcle_pkg::*;
(
  input  logic        clk,                  // lclk
  input  logic        srst_n,
  input  logic        core_ok,              // core side out of reset, as seen in lclk

  // REGISTER ACCESS (core_clk, held while cfg_req is high)
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] sts_rdata,

  // CONFIGURATION
  output logic        enable,
  output logic        speed,
  output logic        fill_arb,
  output logic        reset_request,        // one-cycle pulse
  output logic [3:0]  bb_sc_n,
  output logic [7:0]  login_credit,

  // STATUS
  input  logic [2:0]  link_state,
  input  logic        word_lock,
  input  logic        speed_in_use,
  input  logic [7:0]  credit_available,
  input  logic [7:0]  bb_credit_cnt,
  input  logic [5:0]  rrdy_owed,
  input  logic [15:0] recovery_owed,

  // EVENTS
  input  logic        tx_frame,
  input  logic        rx_frame,
  input  logic        crc_error,
  input  logic        frame_error,
  input  logic        restore_valid,
  input  logic [14:0] restore_amount,
  input  logic        rrdy_resent,
  input  logic        link_reset_done
);

  // REQUEST SYNCHRONIZER
  // cfg_write, cfg_addr and cfg_wdata are held from the rise of cfg_req until
  // cfg_ack rises, so they are read directly once the request is seen.
  logic request_seen;
  logic access;

  sync_bit u_req_sync (
    .clk    (clk),
    .srst_n (srst_n),
    .d      (cfg_req),
    .q      (request_seen)
  );

  assign access = request_seen & !cfg_ack & core_ok;

  always_ff @(posedge clk) begin
    if (!srst_n || !core_ok) begin
      cfg_ack <= 1'b0;
    end else if (access) begin
      cfg_ack <= 1'b1;
    end else if (!request_seen) begin
      cfg_ack <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  logic write_ctrl;
  logic write_login;

  assign write_ctrl = access & cfg_write & (cfg_addr == PREG_CTRL);
  assign write_login = access & cfg_write & (cfg_addr == PREG_LOGIN);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      enable <= 1'b0;
      speed <= 1'b0;
      fill_arb <= 1'b0;
      bb_sc_n <= 4'd0;
      login_credit <= 8'd3;
      reset_request <= 1'b0;
    end else begin
      reset_request <= write_ctrl & cfg_wdata[3];
      if (write_ctrl) begin
        enable <= cfg_wdata[0];
        speed <= cfg_wdata[1];
        fill_arb <= cfg_wdata[2];
        bb_sc_n <= cfg_wdata[7:4];
      end
      if (write_login) begin
        login_credit <= cfg_wdata[7:0];
      end
    end
  end

  // COUNTERS
  logic [31:0] tx_frames;
  logic [31:0] rx_frames;
  logic [15:0] crc_errors;
  logic [15:0] frame_errors;
  logic [15:0] credit_restored;
  logic [15:0] rrdy_resent_count;
  logic [15:0] link_resets;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tx_frames <= '0;
      rx_frames <= '0;
      crc_errors <= '0;
      frame_errors <= '0;
      credit_restored <= '0;
      rrdy_resent_count <= '0;
      link_resets <= '0;
    end else begin
      tx_frames <= tx_frames + 32'(tx_frame);
      rx_frames <= rx_frames + 32'(rx_frame);
      crc_errors <= crc_errors + 16'(crc_error);
      frame_errors <= frame_errors + 16'(frame_error);
      if (restore_valid) begin
        credit_restored <= credit_restored + {1'b0, restore_amount};
      end
      rrdy_resent_count <= rrdy_resent_count + 16'(rrdy_resent);
      link_resets <= link_resets + 16'(link_reset_done);
    end
  end

  // READ DATA
  // A read of the low half of a frame counter keeps its high half for the next
  // read of the high half, so the two halves come from one sample.
  logic [15:0] tx_frames_high;
  logic [15:0] rx_frames_high;
  logic [16:0] owed_total;
  logic [7:0]  owed_shown;
  logic [15:0] read_value;

  assign owed_total = {11'd0, rrdy_owed} + {1'b0, recovery_owed};
  assign owed_shown = (owed_total > 17'd255) ? 8'hFF : owed_total[7:0];

  always_comb begin
    case (cfg_addr)
      PREG_CTRL: read_value = {8'd0, bb_sc_n, 1'b0, fill_arb, speed, enable};
      PREG_LOGIN: read_value = {8'd0, login_credit};
      PREG_LINK: read_value = {credit_available, 3'd0, speed_in_use, word_lock, link_state};
      PREG_CREDIT: read_value = {owed_shown, bb_credit_cnt};
      PREG_TX_FRAMES_L: read_value = tx_frames[15:0];
      PREG_TX_FRAMES_H: read_value = tx_frames_high;
      PREG_RX_FRAMES_L: read_value = rx_frames[15:0];
      PREG_RX_FRAMES_H: read_value = rx_frames_high;
      PREG_CRC_ERRORS: read_value = crc_errors;
      PREG_FRAME_ERRORS: read_value = frame_errors;
      PREG_CREDIT_RESTORED: read_value = credit_restored;
      PREG_RRDY_RESENT: read_value = rrdy_resent_count;
      PREG_LINK_RESETS: read_value = link_resets;
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sts_rdata <= '0;
      tx_frames_high <= '0;
      rx_frames_high <= '0;
    end else if (access && !cfg_write) begin
      sts_rdata <= read_value;
      if (cfg_addr == PREG_TX_FRAMES_L) begin
        tx_frames_high <= tx_frames[31:16];
      end
      if (cfg_addr == PREG_RX_FRAMES_L) begin
        rx_frames_high <= rx_frames[31:16];
      end
    end
  end

endmodule
