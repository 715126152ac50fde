`timescale 1ns/1ps

package acl_tb_pkg;

  // SIZES
  localparam int PROFILES = 4;                 // the RTL's default; ID[7:0] must report it
  localparam int KEY1_W = 104;
  localparam int KEY2_W = 92;
  localparam int LATENCY = 12;
  localparam int LATENCY_LIMIT = 14;
  localparam int QUEUE_DEPTH = 8;
  localparam int INIT_CYCLES = 256;
  localparam int RESET_LAST_EDGE = 3;          // last edge after the fall of core_rst_n that takes a header or verdict
  localparam int READY_EDGE = 263;             // first edge after the rise of core_rst_n with hdr_ready high
  localparam logic [31:0] ID_VALUE = {16'h4143, 8'd1, 8'(PROFILES)};

  localparam int COMMIT_DELAY = 20;         // cycles before a hit is final in the counter model

  localparam logic [24:0] PKT_MAX = '1;
  localparam logic [31:0] BYTE_MAX = '1;

  // REGISTER MAP
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_IRQ_STAT = 16'h0008;
  localparam logic [15:0] A_IRQ_EN = 16'h000C;
  localparam logic [15:0] A_S1_LOG = 16'h0010;
  localparam logic [15:0] A_S2_LOG = 16'h0014;
  localparam logic [15:0] A_CNT_LOG = 16'h0018;
  localparam logic [15:0] A_DATA = 16'h0020;
  localparam logic [15:0] A_CMD = 16'h0030;
  localparam logic [15:0] A_RDATA = 16'h0040;
  localparam logic [15:0] A_CNT_PKT = 16'h0050;
  localparam logic [15:0] A_CNT_BYTE = 16'h0054;
  localparam logic [15:0] A_HMASK1 = 16'h0100;
  localparam logic [15:0] A_HMASK2 = 16'h0140;
  localparam logic [15:0] A_PMASK1 = 16'h0200;
  localparam logic [15:0] A_PMASK2 = 16'h0300;
  localparam logic [15:0] A_DEFLABEL = 16'h0400;
  localparam logic [15:0] A_DEFACTION = 16'h0440;
  localparam logic [15:0] A_SEL = 16'h0500;

  // Command operations
  localparam logic [2:0] OP_RULE_WRITE = 3'd0;
  localparam logic [2:0] OP_RULE_RAW = 3'd1;
  localparam logic [2:0] OP_RULE_READ = 3'd2;
  localparam logic [2:0] OP_CNT_READ = 3'd3;
  localparam logic [2:0] OP_CNT_CLEAR = 3'd4;
  localparam logic [2:0] OP_CNT_RAW = 3'd5;

  localparam logic [7:0] POLY [4] = '{8'h1D, 8'h2B, 8'h4D, 8'h87};

  // IRQ_STAT bits
  localparam int IRQ_S1 = 0;
  localparam int IRQ_S2 = 1;
  localparam int IRQ_CORR = 2;
  localparam int IRQ_DOUBLE = 3;

  typedef struct packed {
    logic [255:0] meta;
    logic [13:0] len;
    logic [7:0] tag;
  } header_t;

  typedef struct packed {
    logic idle;
    header_t hdr;
  } item_t;

  typedef struct packed {
    logic [103:0] key;
    logic [3:0] profile;
    logic [5:0] priority_level;
    logic [23:0] result;
    logic [1:0] way;
    logic [7:0] addr;
  } rule_t;

  // Header source and verdict acceptance modes
  localparam int SRC_NONE = 0;
  localparam int SRC_QUEUE = 1;
  localparam int SRC_RANDOM = 2;
  localparam int SRC_WORKLOAD = 3;
  localparam int SRC_REPEAT = 4;
  localparam int VRD_HIGH = 0;
  localparam int VRD_RANDOM = 1;
  localparam int VRD_LOW = 2;

  localparam int ACCESS_TIMEOUT = 4000;     // reg_clk cycles
  localparam int ERROR_POSITIONS [6] = '{0, 1, 3, 32, 47, 63};
  localparam int R2_3_POSITIONS [3] = '{3, 12, 30};  // packet-count bits 0, 7 and 24
  localparam logic [127:0] BAD_PARITY = {1'b1, 127'd0};
  localparam logic [127:0] BAD_RESULT = 128'd1 << 120;

  // One lookup as the scoreboard sees it
  typedef struct packed {
    logic [23:0] action;
    logic [11:0] label;
    logic s1_hit;
    logic [1:0] s1_way;
    logic s2_hit;
    logic [1:0] s2_way;
    logic [7:0] s2_addr;
    logic [3:0] s1_bad;          // definite parity errors per way
    logic [3:0] s2_bad;
    logic [3:0] s1_odd;          // bad parity on a word whose logging the interface leaves open
    logic [3:0] s2_odd;
    logic [31:0] s1_addr;        // read address per way
    logic [31:0] s2_addr_all;
    logic s1_tie;                // equal priorities decided by way
    logic s2_tie;
    logic s1_wild;               // winner has a profile other than all ones
    logic s2_wild;
    logic high_profile_seen;     // a matching key under a profile index at or above PROFILES
  } result_t;

  // REPORTING
  int errors = 0;
  string bench_test = "";

  function automatic void fail(input string msg);
    errors++;
    if (errors > 20)
      return;
    $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, bench_test, msg);
    if (errors == 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void note(input string msg);
    $display("[%0.3f ns] %s", $realtime, msg);
  endfunction

  // CRC
  function automatic logic [7:0] crc8(input logic [103:0] key, input int width, input logic [7:0] poly);
    logic [7:0] c;
    logic feedback;
    c = 8'h00;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = c[7] ^ key[i];
      c = {c[6:0], 1'b0};
      if (feedback)
        c = c ^ poly;
    end
    return c;
  endfunction

  // RULE WORDS
  function automatic logic [127:0] with_parity(input logic [126:0] body);
    return {^body, body};
  endfunction

  function automatic logic [127:0] rule1_word(input logic valid, input logic [103:0] key, input logic [3:0] profile,
                                              input logic [5:0] priority_level, input logic [11:0] label);
    return with_parity({valid, label, priority_level, profile, key});
  endfunction

  function automatic logic [127:0] rule2_word(input logic valid, input logic [91:0] key, input logic [3:0] profile,
                                              input logic [5:0] priority_level, input logic [23:0] action);
    return with_parity({valid, action, priority_level, profile, key});
  endfunction

  function automatic logic [31:0] cmd_word(input logic [2:0] op, input logic stage, input logic [1:0] way,
                                           input logic [7:0] addr);
    return {17'd0, op, 1'b0, stage, way, addr};
  endfunction

  // SEC-DED COUNTER WORD
  function automatic logic [63:0] secded_encode(input logic [56:0] data);
    logic [63:0] w;
    int j;
    logic p;
    w = '0;
    j = 0;
    for (int i = 1; i < 64; i++) begin
      if ((i & (i - 1)) != 0) begin
        w[i] = data[j];
        j++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      p = 1'b0;
      for (int i = 1; i < 64; i++)
        if (((i >> k) & 1) == 1)
          p ^= w[i];
      w[1 << k] = p;
    end
    w[0] = ^w[63:1];
    return w;
  endfunction

  function automatic logic [56:0] secded_data(input logic [63:0] w);
    logic [56:0] d;
    int j;
    d = '0;
    j = 0;
    for (int i = 1; i < 64; i++) begin
      if ((i & (i - 1)) != 0) begin
        d[j] = w[i];
        j++;
      end
    end
    return d;
  endfunction

  // Returns the counts a read uses: 0 clean, 1 corrected, 2 double error (counts restart from zero)
  function automatic logic [56:0] secded_decode(input logic [63:0] w, output int status);
    logic [5:0] syndrome;
    logic overall;
    logic [63:0] fixed;
    syndrome = '0;
    for (int i = 1; i < 64; i++)
      if (w[i])
        syndrome ^= 6'(i);
    overall = ^w;
    fixed = w;
    if (syndrome == 0 && !overall) begin
      status = 0;
    end else if (overall) begin
      status = 1;
      fixed[syndrome] = ~fixed[syndrome];
    end else begin
      status = 2;
      return '0;
    end
    return secded_data(fixed);
  endfunction

  function automatic logic [56:0] counts(input logic [24:0] packets, input logic [31:0] bytes);
    return {bytes, packets};
  endfunction

  function automatic logic [56:0] count_hit(input logic [56:0] d, input logic [13:0] len);
    logic [25:0] packets;
    logic [32:0] bytes;
    packets = {1'b0, d[24:0]} + 26'd1;
    bytes = {1'b0, d[56:25]} + 33'(len);
    if (packets[25])
      packets = {1'b0, PKT_MAX};
    if (bytes[32])
      bytes = {1'b0, BYTE_MAX};
    return {bytes[31:0], packets[24:0]};
  endfunction

  // MASK HELPERS
  function automatic logic [103:0] byte_mask1(input int first, input int last);
    logic [103:0] m;
    m = '0;
    for (int b = first; b <= last; b++)
      m[8 * b +: 8] = 8'hFF;
    return m;
  endfunction

  function automatic logic [91:0] slot_mask2(input bit label, input int first_slot, input int last_slot);
    logic [91:0] m;
    m = '0;
    if (label)
      m[91:80] = '1;
    for (int j = first_slot; j <= last_slot; j++)
      m[8 * j +: 8] = 8'hFF;
    return m;
  endfunction

  function automatic logic [7:0] meta_byte(input logic [255:0] meta, input int n);
    return meta[8 * n +: 8];
  endfunction

  function automatic logic [31:0] mask_word(input logic [103:0] m, input int i);
    logic [127:0] wide;
    wide = {24'd0, m};
    return wide[32 * i +: 32];
  endfunction

  function automatic logic [103:0] set_mask_word(input logic [103:0] m, input int i, input logic [31:0] d);
    logic [127:0] wide;
    wide = {24'd0, m};
    wide[32 * i +: 32] = d;
    return wide[103:0];
  endfunction

  function automatic logic [255:0] random_meta();
    logic [255:0] m;
    for (int i = 0; i < 8; i++)
      m[32 * i +: 32] = $urandom();
    return m;
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

endpackage
