// Hit-counter pipeline with SEC-DED, the one-cycle update bypass and the holding register.
module acl_counter (
  input  logic         clk,
  input  logic         rst,

  // Operation, registered by the top at an odd edge
  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic [1:0]   op_bank,
  input  logic [7:0]   op_addr,
  input  logic [13:0]  op_len,
  input  logic [63:0]  op_raw,
  output logic         op_done,
  output logic [24:0]  hold_pkt,
  output logic [31:0]  hold_byte,

  // Error report
  output logic         err_single,
  output logic         err_double,
  output logic [1:0]   err_bank,
  output logic [7:0]   err_addr,

  // Init
  input  logic         init_valid,
  input  logic [7:0]   init_addr,

  // Bank ports
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_rdata
);

  localparam logic [1:0] KIND_HIT   = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;
  localparam logic [1:0] KIND_RAW   = 2'd3;

  // Stage registers are named after the edge that loads them, from s0 at R-1
  // to s7 at R+6, where R is the edge that reads the bank.
  logic         s0_valid;
  logic [1:0]   s0_kind;
  logic [1:0]   s0_bank;
  logic [7:0]   s0_addr;
  logic [13:0]  s0_len;
  logic         s1_valid;
  logic [1:0]   s1_kind;
  logic [1:0]   s1_bank;
  logic [7:0]   s1_addr;
  logic [13:0]  s1_len;
  logic         s2_valid;
  logic [1:0]   s2_kind;
  logic [1:0]   s2_bank;
  logic [7:0]   s2_addr;
  logic [13:0]  s2_len;
  logic         s3_valid;
  logic [1:0]   s3_kind;
  logic [1:0]   s3_bank;
  logic [7:0]   s3_addr;
  logic [13:0]  s3_len;
  logic         s4_valid;
  logic [1:0]   s4_kind;
  logic         s5_valid;
  logic [1:0]   s5_kind;
  logic         s6_valid;
  logic         s7_valid;

  logic [63:0]  word_q;              // read or raw word, R+1
  logic [24:0]  dec_pkt;             // corrected counts, R+2
  logic [31:0]  dec_byte;
  logic [24:0]  new_pkt;             // bypass result, R+3
  logic [31:0]  new_byte;
  logic [1:0]   new_bank;
  logic [7:0]   new_addr;
  logic [24:0]  old_pkt;             // previous bypass result, R+5
  logic [31:0]  old_byte;
  logic [1:0]   old_bank;
  logic [7:0]   old_addr;

  logic [3:0]   port_ce;
  logic [3:0]   port_we;
  logic [7:0]   port_addr;
  logic [63:0]  port_wdata;

  // INFO PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end
    else begin
      s0_valid <= op_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_kind <= KIND_HIT;
      s0_bank <= '0;
      s0_addr <= '0;
      s0_len  <= '0;
    end
    else if (op_valid) begin
      s0_kind <= op_kind;
      s0_bank <= op_bank;
      s0_addr <= op_addr;
      s0_len  <= op_len;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_kind <= KIND_HIT;
      s1_bank <= '0;
      s1_addr <= '0;
      s1_len  <= '0;
    end
    else if (s0_valid) begin
      s1_kind <= s0_kind;
      s1_bank <= s0_bank;
      s1_addr <= s0_addr;
      s1_len  <= s0_len;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_kind <= KIND_HIT;
      s2_bank <= '0;
      s2_addr <= '0;
      s2_len  <= '0;
    end
    else if (s1_valid) begin
      s2_kind <= s1_kind;
      s2_bank <= s1_bank;
      s2_addr <= s1_addr;
      s2_len  <= s1_len;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_kind <= KIND_HIT;
      s3_bank <= '0;
      s3_addr <= '0;
      s3_len  <= '0;
    end
    else if (s2_valid) begin
      s3_kind <= s2_kind;
      s3_bank <= s2_bank;
      s3_addr <= s2_addr;
      s3_len  <= s2_len;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_kind <= KIND_HIT;
      s5_kind <= KIND_HIT;
    end
    else begin
      if (s3_valid) begin
        s4_kind <= s3_kind;
      end
      if (s4_valid) begin
        s5_kind <= s4_kind;
      end
    end
  end

  // READ CAPTURE
  // A raw write does not read its bank and takes its own word here instead.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_q <= '0;
    end
    else if (s1_valid) begin
      if (s1_kind == KIND_RAW) begin
        word_q <= op_raw;
      end
      else begin
        word_q <= bank_rdata[64*s1_bank +: 64];
      end
    end
  end

  // DECODE
  logic [56:0] dec_data;
  logic        dec_single;
  logic        dec_double;

  acl_secded_dec u_dec (
    .code       (word_q),
    .data       (dec_data),
    .err_single (dec_single),
    .err_double (dec_double)
  );

  // A double-bit error restarts the counts from zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_pkt  <= '0;
      dec_byte <= '0;
    end
    else if (s2_valid) begin
      dec_pkt  <= dec_double ? 25'd0 : dec_data[24:0];
      dec_byte <= dec_double ? 32'd0 : dec_data[56:25];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_single <= 1'b0;
      err_double <= 1'b0;
    end
    else begin
      err_single <= s2_valid & dec_single;
      err_double <= s2_valid & dec_double;
    end
  end

  assign err_bank = s3_bank;
  assign err_addr = s3_addr;

  // ADDERS
  // The count update sits in the single-cycle bypass loop, so the carries are
  // written out as parallel prefix networks rather than left to the adder
  // mapping, which gave a ripple chain.

  // Bit i of the result is the AND of value[i:0]
  function automatic logic [31:0] and_prefix(input logic [31:0] value);
    logic [31:0] prefix;
    prefix = value;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        prefix[i] = prefix[i] & prefix[i - span];
      end
    end
    return prefix;
  endfunction

  // 14-bit sum with its carry out in bit 14
  function automatic logic [14:0] add14(input logic [13:0] a, input logic [13:0] b);
    logic [13:0] generate_bits;
    logic [13:0] propagate_bits;
    logic [13:0] group_generate;
    logic [13:0] group_propagate;
    generate_bits   = a & b;
    propagate_bits  = a ^ b;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 14; span = span * 2) begin
      for (int i = 13; i >= span; i--) begin
        group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
    return {group_generate[13], propagate_bits ^ {group_generate[12:0], 1'b0}};
  endfunction

  // One packet and the frame length, each saturating at its largest value.
  // The upper 18 byte-count bits are incremented beside the 14-bit add and
  // picked by its carry.
  function automatic logic [56:0] count_add(
    input logic [31:0] byte_count,
    input logic [24:0] packet_count,
    input logic [13:0] length
  );
    logic [24:0] packet_ones;
    logic [24:0] packet_next;
    logic [14:0] low_sum;
    logic [17:0] high_ones;
    logic [17:0] high_next;
    logic [31:0] byte_next;

    packet_ones = 25'(and_prefix({7'd0, packet_count}));
    if (packet_ones[24]) begin
      packet_next = packet_count;
    end
    else begin
      packet_next = packet_count ^ {packet_ones[23:0], 1'b1};
    end

    low_sum   = add14(byte_count[13:0], length);
    high_ones = 18'(and_prefix({14'd0, byte_count[31:14]}));
    high_next = byte_count[31:14] ^ {high_ones[16:0], 1'b1};
    if (!low_sum[14]) begin
      byte_next = {byte_count[31:14], low_sum[13:0]};
    end
    else if (high_ones[17]) begin
      byte_next = '1;
    end
    else begin
      byte_next = {high_next, low_sum[13:0]};
    end
    return {byte_next, packet_next};
  endfunction

  // BYPASS
  // The two previous operations (two and four cycles ahead) may not have
  // written back yet. Each candidate is incremented in parallel and the match
  // selects among the sums, which keeps the compare off the adder path of
  // this single-cycle loop.
  logic        match_new;
  logic        match_old;
  logic [24:0] read_pkt_sum;
  logic [31:0] read_byte_sum;
  logic [24:0] new_pkt_sum;
  logic [31:0] new_byte_sum;
  logic [24:0] old_pkt_sum;
  logic [31:0] old_byte_sum;
  logic [24:0] base_pkt;
  logic [31:0] base_byte;
  logic [24:0] next_pkt;
  logic [31:0] next_byte;

  assign match_new = s5_valid & (s3_kind != KIND_RAW) & (new_bank == s3_bank) & (new_addr == s3_addr);
  assign match_old = s7_valid & (s3_kind != KIND_RAW) & (old_bank == s3_bank) & (old_addr == s3_addr);

  assign {read_byte_sum, read_pkt_sum} = count_add(dec_byte, dec_pkt, s3_len);
  assign {new_byte_sum, new_pkt_sum}   = count_add(new_byte, new_pkt, s3_len);
  assign {old_byte_sum, old_pkt_sum}   = count_add(old_byte, old_pkt, s3_len);

  // The kind is applied to each candidate first, so the late match selects last.
  function automatic logic [56:0] apply_kind(
    input logic [1:0]  kind,
    input logic [56:0] count,
    input logic [56:0] count_sum
  );
    if (kind == KIND_CLEAR) begin
      return '0;
    end
    else if (kind == KIND_HIT) begin
      return count_sum;
    end
    else begin
      return count;
    end
  endfunction

  logic [56:0] read_next;
  logic [56:0] new_next;
  logic [56:0] old_next;

  assign read_next = apply_kind(s3_kind, {dec_byte, dec_pkt}, {read_byte_sum, read_pkt_sum});
  assign new_next  = apply_kind(s3_kind, {new_byte, new_pkt}, {new_byte_sum, new_pkt_sum});
  assign old_next  = apply_kind(s3_kind, {old_byte, old_pkt}, {old_byte_sum, old_pkt_sum});

  always_comb begin
    if (match_new) begin
      {next_byte, next_pkt} = new_next;
      {base_byte, base_pkt} = {new_byte, new_pkt};
    end
    else if (match_old) begin
      {next_byte, next_pkt} = old_next;
      {base_byte, base_pkt} = {old_byte, old_pkt};
    end
    else begin
      {next_byte, next_pkt} = read_next;
      {base_byte, base_pkt} = {dec_byte, dec_pkt};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      new_pkt  <= '0;
      new_byte <= '0;
      new_bank <= '0;
      new_addr <= '0;
    end
    else if (s3_valid) begin
      new_pkt  <= next_pkt;
      new_byte <= next_byte;
      new_bank <= s3_bank;
      new_addr <= s3_addr;
    end
  end

  // The previous result moves on when its own write is issued, so it stays
  // until the operation four cycles behind it has done its bypass.
  always_ff @(posedge clk) begin
    if (rst) begin
      old_pkt  <= '0;
      old_byte <= '0;
      old_bank <= '0;
      old_addr <= '0;
    end
    else if (s5_valid) begin
      old_pkt  <= new_pkt;
      old_byte <= new_byte;
      old_bank <= new_bank;
      old_addr <= new_addr;
    end
  end

  // HOLDING REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_pkt  <= '0;
      hold_byte <= '0;
    end
    else if (s3_valid && (s3_kind == KIND_READ || s3_kind == KIND_CLEAR)) begin
      hold_pkt  <= base_pkt;
      hold_byte <= base_byte;
    end
  end

  // ENCODE
  logic [63:0] enc_code;

  acl_secded_enc u_enc (
    .data ({new_byte, new_pkt}),
    .code (enc_code)
  );

  // BANK PORTS
  // Reads are set up on even edges and writes on odd edges, so the two never
  // meet. Init writes zero words, which are valid code words.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce    <= '0;
      port_we    <= '0;
      port_addr  <= '0;
      port_wdata <= '0;
    end
    else if (init_valid) begin
      port_ce    <= 4'b1111;
      port_we    <= 4'b1111;
      port_addr  <= init_addr;
      port_wdata <= '0;
    end
    else if (s4_valid) begin
      // op_raw stays unchanged until op_done, so the raw word is taken again here
      port_ce    <= 4'b0001 << new_bank;
      port_we    <= 4'b0001 << new_bank;
      port_addr  <= new_addr;
      port_wdata <= (s4_kind == KIND_RAW) ? op_raw : enc_code;
    end
    else if (op_valid && op_kind != KIND_RAW) begin
      port_ce    <= 4'b0001 << op_bank;
      port_we    <= '0;
      port_addr  <= op_addr;
    end
    else begin
      port_ce    <= '0;
      port_we    <= '0;
    end
  end

  assign bank_ce    = port_ce;
  assign bank_we    = port_we;
  assign bank_addr  = {4{port_addr}};
  assign bank_wdata = {4{port_wdata}};

  // COMPLETION
  always_ff @(posedge clk) begin
    if (rst) begin
      op_done <= 1'b0;
    end
    else begin
      op_done <= s5_valid & (s5_kind != KIND_HIT);
    end
  end

endmodule
