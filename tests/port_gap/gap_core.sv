// Core side of one port for the gap test: frames of one length back to back, every R_RDY returned at once.
`timescale 1ns / 1ps

module gap_core
  import fcle_pkg::*;
#(
  parameter int SOURCE = 0                  // frames carry the number of the port that sent them
) (
  input  logic        core_clk,
  input  logic        core_srst_n,

  output logic        txq_valid,
  input  logic        txq_ready,
  output logic [63:0] txq_data,
  output logic        txq_sof,
  output logic        txq_eof,
  output logic        txq_half,
  output logic [1:0]  txq_code,

  input  logic        rxq_valid,
  output logic        rxq_ready,
  input  logic [63:0] rxq_data,
  input  logic        rxq_sof,
  input  logic        rxq_eof,
  input  logic        rxq_half,
  input  logic [1:0]  rxq_code,
  input  logic [1:0]  rxq_status,

  output logic [5:0]  rdy_count,
  input  logic        flush_req,
  output logic        flush_ack,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [3:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [15:0] sts_rdata
);

  int errors = 0;
  int frame_length = 534;                   // header and payload words of every frame
  int frames_queued = 0;
  int frames_sent = 0;
  int frames_received = 0;
  int frames_bad = 0;                       // closed with an error status or EOFa
  int frames_missing = 0;
  int last_id_received = -1;

  function automatic logic [31:0] frame_word(input int source, input int id, input int index);
    return {4'(source), 12'(id), 16'(index)} ^ 32'h3C5A_0000;
  endfunction

  // TRANSMIT SOURCE
  int tx_id = 0;
  int tx_word = 0;

  initial begin
    txq_valid = 1'b0;
    txq_data = '0;
    txq_sof = 1'b0;
    txq_eof = 1'b0;
    txq_half = 1'b0;
    txq_code = '0;
  end

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      txq_valid <= 1'b0;
      tx_word = 0;
    end else begin
      if (txq_valid && txq_ready) begin
        tx_word += 2;
        if (txq_eof) begin
          tx_id++;
          tx_word = 0;
          frames_sent++;
        end
      end
      if (tx_id < frames_queued) begin
        txq_valid <= 1'b1;
        txq_data <= {frame_word(SOURCE, tx_id, tx_word + 1), frame_word(SOURCE, tx_id, tx_word)};
        txq_sof <= (tx_word == 0);
        txq_eof <= (tx_word + 2 >= frame_length);
        txq_half <= (tx_word + 1 == frame_length);
        txq_code <= (tx_word == 0) ? 2'(tx_id % 4) : 2'(tx_id % 3);
      end else begin
        txq_valid <= 1'b0;
      end
    end
  end

  // RECEIVE SINK
  int rx_index = 0;
  int rx_id = -1;
  int rx_source = -1;
  int rdy_pending = 0;
  int rdy_binary = 0;

  initial begin
    rxq_ready = 1'b1;
    rdy_count = '0;
  end

  always @(posedge core_clk) begin
    logic [31:0] word;
    logic [3:0]  source_bits;
    logic [11:0] id_bits;

    if (!core_srst_n) begin
      rx_index = 0;
      rdy_pending = 0;
      rdy_binary = 0;
      rdy_count <= '0;
      rxq_ready <= 1'b0;
    end else begin
      if (rxq_valid && rxq_ready) begin
        if (rxq_sof) begin
          rx_index = 0;
          source_bits = rxq_data[31:28] ^ 4'h3;
          id_bits = rxq_data[27:16] ^ 12'hC5A;
          rx_source = int'(source_bits);
          rx_id = int'(id_bits);
        end
        for (int half = 0; half < 2; half++) begin
          word = half == 0 ? rxq_data[31:0] : rxq_data[63:32];
          if (!(half == 1 && rxq_eof && rxq_half)) begin
            if (word != frame_word(rx_source, rx_id, rx_index) && rxq_status == 2'b00) begin
              $display("ERROR core %0d: frame %0d word %0d is %h at %0t", SOURCE, rx_id, rx_index, word, $time);
              errors++;
            end
            rx_index++;
          end
        end
        if (rxq_eof) begin
          if (rxq_status != 2'b00 || rxq_code == EOF_A) begin
            frames_bad++;
            $display("ERROR core %0d: frame %0d closed after %0d of %0d words, status %b, code %0d, at %0t",
                     SOURCE, rx_id, rx_index, frame_length, rxq_status, rxq_code, $time);
            errors++;
          end else if (rx_index != frame_length || rxq_code != 2'(rx_id % 3)) begin
            $display("ERROR core %0d: frame %0d ends after %0d of %0d words, EOF code %0d", SOURCE, rx_id, rx_index,
                     frame_length, rxq_code);
            errors++;
          end
          if (rx_id != last_id_received + 1) begin
            $display("ERROR core %0d: frame %0d after frame %0d", SOURCE, rx_id, last_id_received);
            frames_missing += rx_id - last_id_received - 1;
            errors++;
          end
          last_id_received = rx_id;
          frames_received++;
          rdy_pending++;
        end
      end
      rxq_ready <= 1'b1;

      // One step of rdy_count a cycle at most.
      if (rdy_pending > 0) begin
        rdy_pending--;
        rdy_binary = (rdy_binary + 1) % 64;
        rdy_count <= 6'(rdy_binary ^ (rdy_binary >> 1));
      end
    end
  end

  // FLUSH RESPONDER
  logic flush_seen;
  logic flush_meta;
  int   flush_delay = 0;

  initial begin
    flush_ack = 1'b0;
  end

  always @(posedge core_clk) begin
    flush_meta <= flush_req;
    flush_seen <= flush_meta;
    if (!core_srst_n) begin
      flush_ack <= 1'b0;
      flush_delay = 0;
    end else if (flush_seen && !flush_ack) begin
      flush_delay++;
      if (flush_delay == 20) begin
        rdy_pending = 0;
        flush_ack <= 1'b1;
      end
    end else if (!flush_seen && flush_ack) begin
      flush_ack <= 1'b0;
      flush_delay = 0;
    end
  end

  // REGISTER ACCESS
  logic ack_meta;
  logic ack_seen;

  always @(posedge core_clk) begin
    ack_meta <= cfg_ack;
    ack_seen <= ack_meta;
  end

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // Requests change on the falling edge, clear of the rising edge that samples them.
  task automatic access(input logic write, input logic [3:0] address, input logic [15:0] value, output logic [15:0] result);
    int waited;
    @(negedge core_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = value;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!ack_seen && waited < 2000);
    if (!ack_seen) begin
      $display("ERROR core %0d: no cfg_ack for register %0d", SOURCE, address);
      errors++;
    end
    result = sts_rdata;
    @(negedge core_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (ack_seen && waited < 2000);
  endtask

endmodule
