package wairoa_pkg;

  localparam int FRAME_WORDS     = 30;
  localparam int SYMBOL_SAMPLES  = 512;
  localparam int SWAP_OFFSET     = 128;
  localparam int TIMED_HORIZON   = 4194304;

  // crc-16, polynomial 0x1021, one 16-bit word msb first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] c;
    c = crc;
    for (int i = 15; i >= 0; i--) begin
      if (c[15] ^ word[i])
        c = {c[14:0], 1'b0} ^ 16'h1021;
      else
        c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

  // correlation set of position m in a symbol or block; only the chip
  // phase and the chip parity matter
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic corr_set(input logic [8:0] m);
    return m[0] ^ m[1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
