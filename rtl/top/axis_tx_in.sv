// Host transmit stream slave with a register slice at the pins.
module axis_tx_in (
  input  logic         clk,
  input  logic         srst_n,

  // HOST PINS
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,
  input  logic [3:0]   s_axis_tuser,

  // BEATS TO THE BUFFER
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_port,
  output logic         beat_first,
  output logic         beat_last,
  output logic [1:0]   beat_sof_code,
  output logic [1:0]   beat_eof_code,
  output logic [3:0]   beat_words,

  // BEATS TAKEN AT THE PINS, one cycle later
  output logic         book_valid,
  output logic [1:0]   book_port,
  output logic         book_first
);

  localparam int SETTLE_CYCLES = 8;             // tready stays low this long after reset

  logic [2:0]   settle;
  logic         accept;
  logic         take;
  logic         in_frame;
  logic [1:0]   frame_port;
  logic         pin_first;
  logic [1:0]   pin_port;

  logic         main_valid;
  logic [255:0] main_data;
  logic [7:0]   main_keep;
  logic [1:0]   main_port;
  logic         main_first;
  logic         main_last;
  logic [3:0]   main_user;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [7:0]   skid_keep;
  logic [1:0]   skid_port;
  logic         skid_first;
  logic         skid_last;
  logic [3:0]   skid_user;

  logic [7:0]   pin_keep;                      // byte 0 of each word, since words are kept whole

  assign accept = s_axis_tvalid && s_axis_tready;
  assign take = main_valid && beat_ready;
  assign pin_first = !in_frame;
  assign pin_port = in_frame ? frame_port : s_axis_tdest;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      pin_keep[word] = s_axis_tkeep[4 * word];
    end
  end

  // FRAME TRACKING AND READY
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      settle <= '0;
      s_axis_tready <= 1'b0;
      in_frame <= 1'b0;
      frame_port <= '0;
      book_valid <= 1'b0;
      book_port <= '0;
      book_first <= 1'b0;
    end else begin
      if (settle != 3'(SETTLE_CYCLES - 1)) begin
        settle <= settle + 1'b1;
      end
      s_axis_tready <= settle == 3'(SETTLE_CYCLES - 1) && !(skid_valid && !take) && !(accept && main_valid && !take);
      if (accept) begin
        in_frame <= !s_axis_tlast;
        if (pin_first) begin
          frame_port <= s_axis_tdest;
        end
      end
      book_valid <= accept;
      book_port <= pin_port;
      book_first <= pin_first;
    end
  end

  // SLICE
  // tready is registered, so a beat taken while the output waits goes to the skid entry.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (take) begin
          main_valid <= 1'b1;
          skid_valid <= 1'b0;
        end
      end else if (accept) begin
        if (take || !main_valid) begin
          main_valid <= 1'b1;
        end else begin
          skid_valid <= 1'b1;
        end
      end else if (take) begin
        main_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (take) begin
        main_data <= skid_data;
        main_keep <= skid_keep;
        main_port <= skid_port;
        main_first <= skid_first;
        main_last <= skid_last;
        main_user <= skid_user;
      end
    end else if (accept) begin
      if (take || !main_valid) begin
        main_data <= s_axis_tdata;
        main_keep <= pin_keep;
        main_port <= pin_port;
        main_first <= pin_first;
        main_last <= s_axis_tlast;
        main_user <= s_axis_tuser;
      end else begin
        skid_data <= s_axis_tdata;
        skid_keep <= pin_keep;
        skid_port <= pin_port;
        skid_first <= pin_first;
        skid_last <= s_axis_tlast;
        skid_user <= s_axis_tuser;
      end
    end
  end

  // BEAT FIELDS
  // An empty tkeep on a last beat counts as a full beat.
  always_comb begin
    beat_words = 4'd8;
    for (int word = 0; word < 8; word++) begin
      if (main_keep[word]) begin
        beat_words = 4'(word + 1);
      end
    end
  end

  assign beat_valid = main_valid;
  assign beat_data = main_data;
  assign beat_port = main_port;
  assign beat_first = main_first;
  assign beat_last = main_last;
  assign beat_sof_code = main_user[1:0];
  assign beat_eof_code = main_user[3:2];

endmodule
