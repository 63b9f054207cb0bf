// Frames of the receive-queue bench.
package port_rxq_pkg;

  typedef struct {
    int         id;
    int         words;                      // header and payload, CRC not counted
    bit         crc;                        // clear for a runt that carries no CRC
    logic [1:0] sof_code;
    logic [1:0] eof_code;
  } frame_t;

  function automatic logic [31:0] frame_word(input int id, input int index);
    return {12'(id), 4'hA, 16'(index)} ^ 32'h5A3C_0000;
  endfunction

endpackage
