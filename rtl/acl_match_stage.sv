// Four-way hashed rule lookup with masked compare, priority resolve and table access.
module acl_match_stage
  import acl_pkg::*;
#(
  parameter int          KEY_W      = KEY1_W,
  parameter int          RES_W      = LABEL_W,
  parameter int          PROFILES   = 8,
  parameter logic [15:0] HMASK_BASE = HMASK1_BASE,
  parameter logic [15:0] PMASK_BASE = PMASK1_BASE,
  parameter logic [15:0] DEF_BASE   = DEFLABEL_BASE,
  parameter bit          KEY_STABLE = 1'b0,  // key and def_index still valid one cycle after key_valid
  parameter bit          RES_REG    = 1'b1   // 0: the user registers res_* at E4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   free_phase,  // the next edge is this stage's free macro edge

  // LOOKUP
  input  logic                   key_valid,
  input  logic [KEY_W-1:0]       key,
  input  logic [3:0]             def_index,
  output logic                   res_valid,
  output logic [RES_W-1:0]       res_value,
  output logic                   res_hit,
  output logic [1:0]             res_way,
  output logic [ADDR_W-1:0]      res_addr,
  output logic                   par_err,
  output logic [1:0]             par_way,
  output logic [ADDR_W-1:0]      par_addr,

  // CONFIGURATION BUS
  input  logic                   cfg_we,
  input  logic [15:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,

  // TABLE PORT
  input  logic                   tbl_req,
  input  logic                   tbl_we,
  input  logic [1:0]             tbl_way,
  input  logic [ADDR_W-1:0]      tbl_addr,
  input  logic [WORD_W-1:0]      tbl_wdata,
  output logic                   tbl_done,
  output logic [WORD_W-1:0]      tbl_rdata,

  // INIT
  input  logic                   init_valid,
  input  logic [ADDR_W-1:0]      init_addr,

  // MACROS
  output logic [WAYS-1:0]        way_ce,
  output logic [WAYS-1:0]        way_we,
  output logic [WAYS*ADDR_W-1:0] way_addr,
  output logic [WAYS*WORD_W-1:0] way_wdata,
  input  logic [WAYS*WORD_W-1:0] way_rdata
);

  localparam int MASK_WORDS   = (KEY_W + 31) / 32;
  localparam int PROFILE_LSB  = profile_lsb(KEY_W);
  localparam int PRIORITY_LSB = priority_lsb(KEY_W);
  localparam int RESULT_LSB   = result_lsb(KEY_W);

  // CONFIGURATION REGISTERS
  logic [KEY_W-1:0]           hmask [WAYS];
  logic [KEY_W-1:0]           pmask [PROFILES];
  logic [RES_W-1:0]           def_value [DEFAULTS];
  logic [3:0][31:0]           hmask_words [WAYS];
  logic [3:0][31:0]           pmask_words [16];
  logic                       hmask_area;
  logic                       pmask_area;
  logic                       def_area;
  logic [31:0]                read_value;

  assign hmask_area = cfg_addr[15:6] == HMASK_BASE[15:6];
  assign pmask_area = cfg_addr[15:8] == PMASK_BASE[15:8];
  assign def_area = cfg_addr[15:6] == DEF_BASE[15:6];

  for (genvar w = 0; w < WAYS; w++) begin : g_hmask
    for (genvar k = 0; k < MASK_WORDS; k++) begin : g_word
      localparam int LSB = 32 * k;
      localparam int WIDTH = (KEY_W - LSB > 32) ? 32 : KEY_W - LSB;
      logic             write;
      logic             word_clk;
      logic [WIDTH-1:0] value;

      assign write = cfg_we & hmask_area & (cfg_addr[5:4] == 2'(w)) & (cfg_addr[3:2] == 2'(k));

      acl_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (rst)
          value <= '1;
        else
          value <= cfg_wdata[WIDTH-1:0];
      end

      assign hmask[w][LSB +: WIDTH] = value;
      assign hmask_words[w][k] = 32'(value);
    end
    for (genvar k = MASK_WORDS; k < 4; k++) begin : g_empty
      assign hmask_words[w][k] = '0;
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_pmask
    if (p < PROFILES) begin : g_profile
      for (genvar k = 0; k < MASK_WORDS; k++) begin : g_word
        localparam int LSB = 32 * k;
        localparam int WIDTH = (KEY_W - LSB > 32) ? 32 : KEY_W - LSB;
        logic             write;
        logic             word_clk;
        logic [WIDTH-1:0] value;

        assign write = cfg_we & pmask_area & (cfg_addr[7:4] == 4'(p)) & (cfg_addr[3:2] == 2'(k));

        acl_clock_gate u_gate (
          .clk         (clk),
          .enable      (write | rst),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          if (rst)
            value <= '1;
          else
            value <= cfg_wdata[WIDTH-1:0];
        end

        assign pmask[p][LSB +: WIDTH] = value;
        assign pmask_words[p][k] = 32'(value);
      end
      for (genvar k = MASK_WORDS; k < 4; k++) begin : g_empty
        assign pmask_words[p][k] = '0;
      end
    end else begin : g_absent
      assign pmask_words[p] = '0;
    end
  end

  for (genvar n = 0; n < DEFAULTS; n++) begin : g_default
    logic             write;
    logic             word_clk;
    logic [RES_W-1:0] value;

    assign write = cfg_we & def_area & (cfg_addr[5:2] == 4'(n));

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (rst)
        value <= '0;
      else
        value <= cfg_wdata[RES_W-1:0];
    end

    assign def_value[n] = value;
  end

  // Register reads
  always_comb begin
    read_value = '0;
    if (hmask_area)
      read_value = hmask_words[cfg_addr[5:4]][cfg_addr[3:2]];
    if (pmask_area)
      read_value = pmask_words[cfg_addr[7:4]][cfg_addr[3:2]];
    if (def_area)
      read_value = 32'(def_value[cfg_addr[5:2]]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_rdata <= '0;
    else
      cfg_rdata <= read_value;
  end

  // LOOKUP VALID CHAIN
  logic read_valid;     // ways read at the next edge (E1)
  logic capture_valid;  // read words captured at the next edge (E2)
  logic compare_valid;  // compare registered at the next edge (E3)
  logic resolve_valid;  // result registered at the next edge (E4)

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      compare_valid <= 1'b0;
      resolve_valid <= 1'b0;
    end else begin
      read_valid <= key_valid;
      capture_valid <= read_valid;
      compare_valid <= capture_valid;
      resolve_valid <= compare_valid;
    end
  end

  // KEY HOLD
  logic             hash_clk;
  logic             lookup_clk;
  logic [KEY_W-1:0] hash_key;
  logic [KEY_W-1:0] compare_key;
  logic [3:0]       compare_def;

  acl_clock_gate u_gate_hash (
    .clk         (clk),
    .enable      (key_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  acl_clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (capture_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  if (KEY_STABLE) begin : g_key_stable
    logic key_clk;

    assign hash_key = key;

    acl_clock_gate u_gate_key (
      .clk         (clk),
      .enable      (read_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (rst) begin
        compare_key <= '0;
        compare_def <= '0;
      end else begin
        compare_key <= key;
        compare_def <= def_index;
      end
    end
  end else begin : g_key_held
    logic [KEY_W-1:0] held_key;
    logic [3:0]       held_def;

    assign hash_key = held_key;

    always_ff @(posedge hash_clk) begin
      if (rst) begin
        held_key <= '0;
        held_def <= '0;
      end else begin
        held_key <= key;
        held_def <= def_index;
      end
    end

    always_ff @(posedge lookup_clk) begin
      if (rst) begin
        compare_key <= '0;
        compare_def <= '0;
      end else begin
        compare_key <= held_key;
        compare_def <= held_def;
      end
    end
  end

  // HASH
  logic [WAYS-1:0][ADDR_W-1:0] hash_next;
  logic [WAYS-1:0][ADDR_W-1:0] hash_addr;

  for (genvar w = 0; w < WAYS; w++) begin : g_hash
    localparam logic [8*HASH_W-1:0] MATRIX = crc8_matrix(CRC_POLY[8*w +: 8]);
    logic [KEY_W-1:0] masked_key;

    assign masked_key = hash_key & hmask[w];
    for (genvar j = 0; j < ADDR_W; j++) begin : g_bit
      assign hash_next[w][j] = ^(masked_key & MATRIX[j*HASH_W +: KEY_W]);
    end
  end

  // A key taken straight from the input pins leaves too little of the cycle for the
  // hash, so that key is registered as it is accepted and the hash of the held key
  // goes to the macro address pins without a register of its own.
  if (KEY_STABLE) begin : g_hash_reg
    always_ff @(posedge hash_clk) begin
      if (rst)
        hash_addr <= '0;
      else
        hash_addr <= hash_next;
    end
  end else begin : g_hash_held
    assign hash_addr = hash_next;
  end

  // TABLE PORT AND MACRO CONTROL
  logic                tbl_start;
  logic                tbl_wait;
  logic [WAYS-1:0]     tbl_select;
  logic [WAYS-1:0]     tbl_read;
  logic [WORD_W-1:0]   write_word;

  assign tbl_start = tbl_req & ~tbl_wait & free_phase & ~init_valid;
  assign write_word = tbl_wdata & {WORD_W{~init_valid}};

  for (genvar w = 0; w < WAYS; w++) begin : g_port
    assign tbl_select[w] = tbl_start & (tbl_way == 2'(w));
    assign way_ce[w] = read_valid | init_valid | tbl_select[w];
    assign way_we[w] = init_valid | (tbl_select[w] & tbl_we);
    assign way_addr[w*ADDR_W +: ADDR_W] = init_valid ? init_addr : (free_phase ? tbl_addr : hash_addr[w]);
    assign way_wdata[w*WORD_W +: WORD_W] = write_word;
  end

  // tbl_wait holds off a second access until the request level has fallen.
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_wait <= 1'b0;
      tbl_read <= '0;
      tbl_done <= 1'b0;
    end else begin
      tbl_wait <= tbl_req & (tbl_wait | tbl_start);
      tbl_read <= tbl_select & {WAYS{~tbl_we}};
      tbl_done <= (tbl_start & tbl_we) | (|tbl_read);
    end
  end

  // READ CAPTURE (E2)
  logic [WORD_W-1:0] word [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_capture
    logic              capture_clk;
    logic [WORD_W-1:0] value;

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid | tbl_read[w] | rst),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (rst)
        value <= '0;
      else
        value <= way_rdata[w*WORD_W +: WORD_W];
    end

    assign word[w] = value;
  end

  assign tbl_rdata = word[tbl_way];

  logic [WAYS-1:0][ADDR_W-1:0] word_addr;

  always_ff @(posedge lookup_clk) begin
    if (rst)
      word_addr <= '0;
    else
      word_addr <= hash_addr;
  end

  // COMPARE (E3)
  // Every profile is compared on every way and the rule's own profile index
  // selects the outcome, which keeps the mask mux off the macro-to-hit path.
  logic [WAYS-1:0]             hit_next;
  logic [WAYS-1:0]             parity_bad;
  logic [RES_W-1:0]            result_next [WAYS];
  logic [PRIORITY_W-1:0]       priority_of [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic [KEY_W-1:0] difference;
    logic [15:0]      mismatch;
    logic [3:0]       profile;

    assign difference = compare_key ^ word[w][KEY_W-1:0];
    assign profile = word[w][PROFILE_LSB +: PROFILE_W];

    // Profiles from PROFILES up never match, which rejects their rules.
    for (genvar p = 0; p < 16; p++) begin : g_profile
      if (p < PROFILES) begin : g_used
        assign mismatch[p] = |(difference & pmask[p]);
      end else begin : g_unused
        assign mismatch[p] = 1'b1;
      end
    end

    assign parity_bad[w] = ^word[w];
    assign hit_next[w] = word[w][VALID_BIT] & ~parity_bad[w] & ~mismatch[profile];
    assign result_next[w] = word[w][RESULT_LSB +: RES_W];
    assign priority_of[w] = word[w][PRIORITY_LSB +: PRIORITY_W];
  end

  logic [WAYS-1:0]   compare_hit;
  logic [RES_W-1:0]  compare_result [WAYS];
  logic [RES_W-1:0]  compare_default;
  logic [5:0]        compare_order;  // way i ranks above way j (i < j) when both hit
  logic [1:0]        bad_way;
  logic              compare_clk;

  always_comb begin
    bad_way = 2'd3;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (parity_bad[w])
        bad_way = 2'(w);
    end
  end

  acl_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (compare_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (rst) begin
      compare_hit <= '0;
      for (int w = 0; w < WAYS; w++) begin
        compare_result[w] <= '0;
      end
      compare_default <= '0;
      compare_order <= '0;
      par_way <= '0;
      par_addr <= '0;
    end else begin
      compare_hit <= hit_next;
      for (int w = 0; w < WAYS; w++) begin
        compare_result[w] <= result_next[w];
      end
      compare_default <= def_value[compare_def];
      compare_order[0] <= priority_of[0] >= priority_of[1];
      compare_order[1] <= priority_of[0] >= priority_of[2];
      compare_order[2] <= priority_of[0] >= priority_of[3];
      compare_order[3] <= priority_of[1] >= priority_of[2];
      compare_order[4] <= priority_of[1] >= priority_of[3];
      compare_order[5] <= priority_of[2] >= priority_of[3];
      par_way <= bad_way;
      par_addr <= word_addr[bad_way];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      par_err <= 1'b0;
    else
      par_err <= compare_valid & (|parity_bad);
  end

  // RESOLVE (E4)
  // Highest priority wins and equal priorities go to the lower way.
  logic [WAYS-1:0]   win;
  logic              any_hit;
  logic [RES_W-1:0]  value_next;
  logic [1:0]        way_next;
  logic [ADDR_W-1:0] addr_next;

  assign win[0] = compare_hit[0]
                & (~compare_hit[1] | compare_order[0])
                & (~compare_hit[2] | compare_order[1])
                & (~compare_hit[3] | compare_order[2]);
  assign win[1] = compare_hit[1]
                & (~compare_hit[0] | ~compare_order[0])
                & (~compare_hit[2] | compare_order[3])
                & (~compare_hit[3] | compare_order[4]);
  assign win[2] = compare_hit[2]
                & (~compare_hit[0] | ~compare_order[1])
                & (~compare_hit[1] | ~compare_order[3])
                & (~compare_hit[3] | compare_order[5]);
  assign win[3] = compare_hit[3]
                & (~compare_hit[0] | ~compare_order[2])
                & (~compare_hit[1] | ~compare_order[4])
                & (~compare_hit[2] | ~compare_order[5]);
  assign any_hit = |compare_hit;
  assign way_next = {win[2] | win[3], win[1] | win[3]};

  always_comb begin
    value_next = compare_default & {RES_W{~any_hit}};
    addr_next = '0;
    for (int w = 0; w < WAYS; w++) begin
      value_next = value_next | (compare_result[w] & {RES_W{win[w]}});
      addr_next = addr_next | (word_addr[w] & {ADDR_W{win[w]}});
    end
  end

  if (RES_REG) begin : g_result
    logic result_clk;

    acl_clock_gate u_gate_result (
      .clk         (clk),
      .enable      (resolve_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge clk) begin
      if (rst)
        res_valid <= 1'b0;
      else
        res_valid <= resolve_valid;
    end

    always_ff @(posedge result_clk) begin
      if (rst) begin
        res_value <= '0;
        res_hit <= 1'b0;
        res_way <= '0;
        res_addr <= '0;
      end else begin
        res_value <= value_next;
        res_hit <= any_hit;
        res_way <= way_next;
        res_addr <= addr_next;
      end
    end
  end else begin : g_result_open
    assign res_valid = resolve_valid;
    assign res_value = value_next;
    assign res_hit = any_hit;
    assign res_way = way_next;
    assign res_addr = addr_next;
  end

endmodule
