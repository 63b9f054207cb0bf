// One CRC-32 step of IEEE 802.3 over one or two transmission words.
module crc32_d64 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic        one_word,
  output logic [31:0] crc_out
);

  // Reflected form: data bit 0 (byte 0, bit 0) is the first bit on the line.
  localparam logic [31:0] POLY = 32'hEDB88320;

  // Each output bit is the parity of a fixed set of the 96 operand bits. The sets
  // are worked out here from the serial register, so synthesis sees flat XOR trees
  // of at most six levels instead of a 64-stage chain.
  function automatic logic [31:0][95:0] step_matrix(input int data_bits);
    logic [31:0][95:0] matrix;
    logic [31:0]       state;
    logic [63:0]       word;
    logic              feedback;
    matrix = '0;
    for (int column = 0; column < 32 + data_bits; column++) begin
      state = '0;
      word = '0;
      if (column < 32) begin
        state[column] = 1'b1;
      end else begin
        word[column-32] = 1'b1;
      end
      for (int position = 0; position < data_bits; position++) begin
        feedback = state[0] ^ word[position];
        state = state >> 1;
        if (feedback) begin
          state = state ^ POLY;
        end
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = state[row];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][95:0] MATRIX_TWO = step_matrix(64);
  localparam logic [31:0][95:0] MATRIX_ONE = step_matrix(32);

  logic [95:0] operand;

  assign operand = {data, crc_in};

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      if (one_word) begin
        crc_out[row] = ^(MATRIX_ONE[row] & operand);
      end else begin
        crc_out[row] = ^(MATRIX_TWO[row] & operand);
      end
    end
  end

endmodule
