// Shared receive pool: eight SRAM banks of frame slots written by four ports and read by the host.
module rx_pool (
  input  logic             core_clk,
  input  logic             core_srst_n,

  // RECEIVE STREAMS FROM THE PORTS
  input  logic [3:0]       rxq_valid,
  output logic [3:0]       rxq_ready,
  input  logic [3:0][63:0] rxq_data,
  input  logic [3:0]       rxq_sof,
  input  logic [3:0]       rxq_eof,
  input  logic [3:0]       rxq_half,
  input  logic [3:0][1:0]  rxq_code,
  input  logic [3:0][1:0]  rxq_status,

  // CREDIT RETURN AND LINK FLUSH
  output logic [3:0][5:0]  rdy_count,
  input  logic [3:0]       flush_req,          // synchronized into core_clk
  output logic [3:0]       flush_done,

  // HOST RECEIVE
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [255:0]     m_axis_tdata,
  output logic [31:0]      m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic [1:0]       m_axis_tdest,
  output logic [5:0]       m_axis_tuser,

  // STATUS
  output logic [3:0][15:0] discards,
  output logic [3:0]       free_slots,
  output logic [3:0]       free_reserve
);

  // BANK SCHEDULE
  // The reader holds pair (cycle mod 4), banks 2j and 2j+1. The other three
  // pairs go to three writers, each stepping one pair a cycle like the reader.
  // The writer left out is (cycle div 4) mod 4, so each writer meets every
  // pair within six cycles.
  logic [3:0]      cycle_count;
  logic [3:0]      cycle_next;
  logic [1:0]      phase;
  logic [3:0]      pair_active;
  logic [3:0][1:0] pair;
  logic [3:0]      next_pair_active;
  logic [3:0][1:0] next_pair;
  logic [3:0][3:0] owner;                      // owner[q][w]: writer w holds pair q
  logic [3:0]      reader_owns;

  assign cycle_next = cycle_count + 4'd1;
  assign phase = cycle_count[1:0];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      pair_active[w] = cycle_count[3:2] != 2'(w);
      pair[w] = cycle_count[1:0] + 2'(w) - cycle_count[3:2];
      next_pair_active[w] = cycle_next[3:2] != 2'(w);
      next_pair[w] = cycle_next[1:0] + 2'(w) - cycle_next[3:2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      cycle_count <= 4'd0;
      owner <= '0;
      reader_owns <= 4'b0001;
    end else begin
      cycle_count <= cycle_next;
      for (int q = 0; q < 4; q++) begin
        reader_owns[q] <= cycle_next[1:0] == 2'(q);
        for (int w = 0; w < 4; w++) begin
          owner[q][w] <= next_pair_active[w] && (next_pair[w] == 2'(q));
        end
      end
    end
  end

  // PORT WRITERS
  logic [3:0]        alloc_req;
  logic [3:0][1:0]   alloc_sof;
  logic [3:0]        alloc_ack;
  logic [3:0]        alloc_drop;
  logic [3:0][3:0]   alloc_slot;
  logic [3:0][7:0]   alloc_base;
  logic [3:0]        done_req;
  logic [3:0][3:0]   done_slot;
  logic [3:0][9:0]   done_length;
  logic [3:0][1:0]   done_eof;
  logic [3:0][1:0]   done_status;
  logic [3:0]        done_ack;
  logic [3:0]        write_fire;
  logic [3:0]        write_odd;
  logic [3:0][7:0]   write_row;
  logic [3:0][255:0] write_data;

  for (genvar p = 0; p < 4; p++) begin : gen_writer
    pool_writer u_writer (
      .core_clk         (core_clk),
      .core_srst_n      (core_srst_n),
      .rxq_valid        (rxq_valid[p]),
      .rxq_ready        (rxq_ready[p]),
      .rxq_data         (rxq_data[p]),
      .rxq_sof          (rxq_sof[p]),
      .rxq_eof          (rxq_eof[p]),
      .rxq_half         (rxq_half[p]),
      .rxq_code         (rxq_code[p]),
      .rxq_status       (rxq_status[p]),
      .flush            (flush_req[p]),
      .pair_active      (pair_active[p]),
      .pair             (pair[p]),
      .next_pair_active (next_pair_active[p]),
      .next_pair        (next_pair[p]),
      .alloc_req        (alloc_req[p]),
      .alloc_sof        (alloc_sof[p]),
      .alloc_ack        (alloc_ack[p]),
      .alloc_drop       (alloc_drop[p]),
      .alloc_slot       (alloc_slot[p]),
      .alloc_base       (alloc_base[p]),
      .done_req         (done_req[p]),
      .done_slot        (done_slot[p]),
      .done_length      (done_length[p]),
      .done_eof         (done_eof[p]),
      .done_status      (done_status[p]),
      .done_ack         (done_ack[p]),
      .write_fire       (write_fire[p]),
      .write_odd        (write_odd[p]),
      .write_row        (write_row[p]),
      .write_data       (write_data[p])
    );
  end

  // SLOTS
  logic [3:0]      head_valid;
  logic [3:0][3:0] head_slot;
  logic            start_valid;
  logic [1:0]      start_port;
  logic [3:0]      meta_slot;
  logic [9:0]      meta_length;
  logic [1:0]      meta_sof;
  logic [1:0]      meta_eof;
  logic [1:0]      meta_status;
  logic            free_valid;
  logic [3:0]      free_slot;
  logic [1:0]      free_port;

  pool_slots u_slots (
    .core_clk     (core_clk),
    .core_srst_n  (core_srst_n),
    .alloc_req    (alloc_req),
    .alloc_sof    (alloc_sof),
    .alloc_ack    (alloc_ack),
    .alloc_drop   (alloc_drop),
    .alloc_slot   (alloc_slot),
    .alloc_base   (alloc_base),
    .done_req     (done_req),
    .done_slot    (done_slot),
    .done_length  (done_length),
    .done_eof     (done_eof),
    .done_status  (done_status),
    .done_ack     (done_ack),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .start_valid  (start_valid),
    .start_port   (start_port),
    .meta_slot    (meta_slot),
    .meta_length  (meta_length),
    .meta_sof     (meta_sof),
    .meta_eof     (meta_eof),
    .meta_status  (meta_status),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .free_port    (free_port),
    .flush_req    (flush_req),
    .flush_done   (flush_done),
    .rdy_count    (rdy_count),
    .discards     (discards),
    .free_slots   (free_slots),
    .free_reserve (free_reserve)
  );

  // HOST READER
  logic         read_valid;
  logic [7:0]   read_row;
  logic [1:0]   data_pair;
  logic [255:0] read_data;

  axis_rx_out u_out (
    .core_clk      (core_clk),
    .core_srst_n   (core_srst_n),
    .phase         (phase),
    .flush_req     (flush_req),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .start_valid   (start_valid),
    .start_port    (start_port),
    .meta_slot     (meta_slot),
    .meta_length   (meta_length),
    .meta_sof      (meta_sof),
    .meta_eof      (meta_eof),
    .meta_status   (meta_status),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .free_port     (free_port),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .data_pair     (data_pair),
    .read_data     (read_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser)
  );

  // BANK INPUT REGISTERS, in the channel beside each bank
  logic [7:0]        writer_ce;
  logic [7:0][7:0]   writer_row;
  logic [7:0][127:0] writer_data;
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][127:0] bank_wdata;
  logic [7:0][127:0] bank_rdata;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      writer_ce[bank] = 1'b0;
      writer_row[bank] = 8'd0;
      writer_data[bank] = 128'd0;
      for (int w = 0; w < 4; w++) begin
        if (owner[bank / 2][w]) begin
          writer_ce[bank] = write_fire[w] && ((bank % 2 == 0) || write_odd[w]);
          writer_row[bank] = write_row[w];
          writer_data[bank] = write_data[w][128 * (bank % 2) +: 128];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!core_srst_n) begin
        bank_ce[bank] <= 1'b0;
      end else if (reader_owns[bank / 2]) begin
        bank_ce[bank] <= read_valid;
      end else begin
        bank_ce[bank] <= writer_ce[bank];
      end

      if (reader_owns[bank / 2]) begin
        if (read_valid) begin
          bank_we[bank] <= 1'b0;
          bank_addr[bank] <= read_row;
        end
      end else if (writer_ce[bank]) begin
        bank_we[bank] <= 1'b1;
        bank_addr[bank] <= writer_row[bank];
        bank_wdata[bank] <= writer_data[bank];
      end
    end
  end

  // BANKS
  sram_256x128 u_bank0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  sram_256x128 u_bank4 (
    .clk   (core_clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  sram_256x128 u_bank5 (
    .clk   (core_clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  sram_256x128 u_bank6 (
    .clk   (core_clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  sram_256x128 u_bank7 (
    .clk   (core_clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // BANK OUTPUT REGISTERS, loaded only for the reader
  logic [1:0]        read_issued;
  logic [1:0][1:0]   read_pair;
  logic [7:0][127:0] bank_out;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      read_issued <= 2'b00;
    end else begin
      read_issued <= {read_issued[0], read_valid};
    end
    read_pair <= {read_pair[0], phase};

    for (int bank = 0; bank < 8; bank++) begin
      if (read_issued[1] && (read_pair[1] == 2'(bank / 2))) begin
        bank_out[bank] <= bank_rdata[bank];
      end
    end
  end

  assign read_data = {bank_out[{data_pair, 1'b1}], bank_out[{data_pair, 1'b0}]};

endmodule
