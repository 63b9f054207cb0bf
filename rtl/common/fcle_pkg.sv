// Shared codes and sizes of the link engine.
package fcle_pkg;

  // SIZES
  localparam int WORD_BITS = 32;
  localparam int MAX_FRAME_WORDS = 534;           // 24-byte header and 2,112-byte payload, without CRC
  localparam int MIN_FRAME_WORDS = 6;             // header alone
  localparam int RDY_COUNT_BITS = 6;              // Gray count of R_RDYs owed to the peer
  localparam int SLOT_COUNT = 15;
  localparam int SLOTS_PER_PORT = 3;

  // ORDERED SETS
  // Byte 0 (bits 7:0, first on the line) is K28.5 with its control flag set.
  localparam logic [7:0] K28_5 = 8'hBC;

  localparam logic [31:0] OS_IDLE   = 32'hB5B595BC;
  localparam logic [31:0] OS_R_RDY  = 32'h4A4A95BC;
  localparam logic [31:0] OS_ARB_FF = 32'hFFFF94BC;
  localparam logic [31:0] OS_BB_SCS = 32'h969695BC;
  localparam logic [31:0] OS_BB_SCR = 32'hD6D695BC;
  localparam logic [31:0] OS_SOFI3  = 32'h5656B5BC;
  localparam logic [31:0] OS_SOFN3  = 32'h3636B5BC;
  localparam logic [31:0] OS_SOFI2  = 32'h5555B5BC;
  localparam logic [31:0] OS_SOFN2  = 32'h3535B5BC;
  localparam logic [31:0] OS_EOFN   = 32'hD5D595BC;
  localparam logic [31:0] OS_EOFT   = 32'h757595BC;
  localparam logic [31:0] OS_EOFNI  = 32'hD5D58ABC;
  localparam logic [31:0] OS_EOFA   = 32'hF5F595BC;
  localparam logic [31:0] OS_LR     = 32'h49BF49BC;
  localparam logic [31:0] OS_LRR    = 32'h49BF35BC;
  localparam logic [31:0] OS_NOS    = 32'h45BF55BC;
  localparam logic [31:0] OS_OLS    = 32'h558A35BC;

  // Byte 1 of an EOF may carry either running disparity on the line.
  localparam logic [7:0] EOF_B1_NEG = 8'h95;
  localparam logic [7:0] EOF_B1_POS = 8'hB5;
  localparam logic [7:0] EOFNI_B1_NEG = 8'h8A;
  localparam logic [7:0] EOFNI_B1_POS = 8'hAA;

  // WORD KINDS
  typedef enum logic [3:0] {
    KIND_DATA   = 4'd0,
    KIND_IDLE   = 4'd1,
    KIND_ARB_FF = 4'd2,
    KIND_R_RDY  = 4'd3,
    KIND_BB_SCS = 4'd4,
    KIND_BB_SCR = 4'd5,
    KIND_SOF    = 4'd6,
    KIND_EOF    = 4'd7,
    KIND_LR     = 4'd8,
    KIND_LRR    = 4'd9,
    KIND_NOS    = 4'd10,
    KIND_OLS    = 4'd11,
    KIND_OTHER  = 4'd12,                          // an ordered set not listed above
    KIND_ERROR  = 4'd13                           // control flag off byte 0, or no word lock
  } word_kind_t;

  // FRAME DELIMITER CODES
  localparam logic [1:0] SOF_I3 = 2'd0;
  localparam logic [1:0] SOF_N3 = 2'd1;
  localparam logic [1:0] SOF_I2 = 2'd2;
  localparam logic [1:0] SOF_N2 = 2'd3;

  localparam logic [1:0] EOF_N  = 2'd0;
  localparam logic [1:0] EOF_T  = 2'd1;
  localparam logic [1:0] EOF_NI = 2'd2;
  localparam logic [1:0] EOF_A  = 2'd3;

  // Receive status bits, on the last beat of a frame
  localparam int STATUS_CRC_ERROR = 0;
  localparam int STATUS_FRAME_ERROR = 1;          // no EOF, over length, or cut by a reset

  // PORT REGISTERS (offset within a port's block)
  localparam logic [3:0] PREG_CTRL        = 4'h0;
  localparam logic [3:0] PREG_LOGIN       = 4'h1;
  localparam logic [3:0] PREG_LINK        = 4'h2;
  localparam logic [3:0] PREG_CREDIT      = 4'h3;
  localparam logic [3:0] PREG_TX_FRAMES_L = 4'h4;
  localparam logic [3:0] PREG_TX_FRAMES_H = 4'h5;
  localparam logic [3:0] PREG_RX_FRAMES_L = 4'h6;
  localparam logic [3:0] PREG_RX_FRAMES_H = 4'h7;
  localparam logic [3:0] PREG_CRC_ERRORS  = 4'h8;
  localparam logic [3:0] PREG_FRAME_ERRORS = 4'h9;
  localparam logic [3:0] PREG_CREDIT_RESTORED = 4'hA;
  localparam logic [3:0] PREG_RRDY_RESENT = 4'hB;
  localparam logic [3:0] PREG_LINK_RESETS = 4'hC;

  // Link states in PREG_LINK[2:0]
  localparam logic [2:0] LINK_OFFLINE   = 3'd0;   // port disabled
  localparam logic [2:0] LINK_LR_TX     = 3'd1;   // sending LR
  localparam logic [2:0] LINK_LR_RX     = 3'd2;   // LR seen, sending LRR once flushed
  localparam logic [2:0] LINK_LRR_RX    = 3'd3;   // LRR seen, sending IDLE until IDLE seen
  localparam logic [2:0] LINK_ACTIVE    = 3'd4;
  localparam logic [2:0] LINK_FLUSH     = 3'd5;   // waiting for the core to flush the port

  // TOP REGISTERS (ring addresses 0x00 to 0x0F)
  localparam logic [7:0] TREG_ID          = 8'h00;
  localparam logic [7:0] TREG_POOL        = 8'h01;
  localparam logic [7:0] TREG_DISCARDS0   = 8'h04;  // 0x04 to 0x07, one a port
  localparam logic [15:0] BLOCK_ID        = 16'hFC1E;

  // Port p's registers sit at ring address 0x10 * (p + 1) + offset.
  localparam logic [7:0] PORT_BASE = 8'h10;

  // RING
  localparam logic [1:0] RING_OP_NONE  = 2'd0;
  localparam logic [1:0] RING_OP_WRITE = 2'd1;
  localparam logic [1:0] RING_OP_READ  = 2'd2;
  localparam logic [1:0] RING_OP_DONE  = 2'd3;

endpackage
