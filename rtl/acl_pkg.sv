// Widths, hash polynomials and rule word layout common to the lookup units.
package acl_pkg;

  // SIZES
  localparam int WAYS = 4;
  localparam int ADDR_W = 8;
  localparam int WORD_W = 128;
  localparam int COUNT_W = 64;
  localparam int META_W = 256;
  localparam int LEN_W = 14;
  localparam int TAG_W = 8;
  localparam int KEY1_W = 104;
  localparam int KEY2_W = 92;
  localparam int LABEL_W = 12;
  localparam int ACTION_W = 24;
  localparam int PROFILE_W = 4;
  localparam int PRIORITY_W = 6;
  localparam int DEFAULTS = 16;
  localparam int CLASSES = 16;
  localparam int SLOTS = 10;
  localparam int BYTE_SEL_W = 5;
  localparam int QUEUE_DEPTH = 8;
  localparam int PORT_LSB = 128;  // egress port in metadata byte 16

  // RULE WORD
  localparam int VALID_BIT = 126;

  function automatic int profile_lsb(input int key_width);
    return key_width;
  endfunction

  function automatic int priority_lsb(input int key_width);
    return key_width + PROFILE_W;
  endfunction

  function automatic int result_lsb(input int key_width);
    return key_width + PROFILE_W + PRIORITY_W;
  endfunction

  // REGISTER MAP
  localparam logic [15:0] HMASK1_BASE = 16'h0100;
  localparam logic [15:0] HMASK2_BASE = 16'h0140;
  localparam logic [15:0] PMASK1_BASE = 16'h0200;
  localparam logic [15:0] PMASK2_BASE = 16'h0300;
  localparam logic [15:0] DEFLABEL_BASE = 16'h0400;
  localparam logic [15:0] DEFACTION_BASE = 16'h0440;
  localparam logic [15:0] SEL_BASE = 16'h0500;

  // HASH
  localparam int HASH_W = KEY1_W;
  localparam logic [WAYS*8-1:0] CRC_POLY = {8'h87, 8'h4D, 8'h2B, 8'h1D};  // way 0 lowest

  // The stage-2 key is zero-extended to HASH_W bits. Leading zeros leave a
  // zero-initialized CRC at zero, so the same function serves both keys.
  function automatic logic [7:0] crc8(input logic [7:0] poly, input logic [HASH_W-1:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = HASH_W - 1; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ poly;
    end
    return crc;
  endfunction

  // Row j, at bits j*HASH_W and up, holds the key bits whose XOR gives bit j
  // of crc8.
  function automatic logic [8*HASH_W-1:0] crc8_matrix(input logic [7:0] poly);
    logic [8*HASH_W-1:0] state;
    logic [HASH_W-1:0] feedback;
    state = '0;
    for (int i = HASH_W - 1; i >= 0; i--) begin
      feedback = state[7*HASH_W +: HASH_W];
      feedback[i] = ~feedback[i];
      for (int j = 7; j > 0; j--) begin
        state[j*HASH_W +: HASH_W] = state[(j-1)*HASH_W +: HASH_W] ^ (feedback & {HASH_W{poly[j]}});
      end
      state[0 +: HASH_W] = feedback & {HASH_W{poly[0]}};
    end
    return state;
  endfunction

endpackage
