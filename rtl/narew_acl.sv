// Two-stage egress ACL lookup with hit counters and a register port.
module narew_acl
  import acl_pkg::*;
#(
  parameter int PROFILES = 4
) (
  input  logic                core_clk,
  input  logic                core_rst_n,

  // HEADER
  input  logic                hdr_valid,
  output logic                hdr_ready,
  input  logic [META_W-1:0]   hdr_meta,
  input  logic [LEN_W-1:0]    hdr_len,
  input  logic [TAG_W-1:0]    hdr_tag,

  // VERDICT
  output logic                vrd_valid,
  input  logic                vrd_ready,
  output logic [ACTION_W-1:0] vrd_action,
  output logic [LABEL_W-1:0]  vrd_label,
  output logic [TAG_W-1:0]    vrd_tag,

  // REGISTER PORT
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic                reg_irq,

  // TEST
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // RESETS
  // The core reset has one more stage after its synchronizer, so that the
  // header and verdict handshake flops fall at the edge at which rst rises.
  logic rst;
  logic rst_next;
  logic reg_rst;

  acl_reset_sync #(
    .LEAD (1'b1)
  ) u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .rst      (rst),
    .rst_next (rst_next)
  );

  acl_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .rst      (reg_rst),
    .rst_next ()
  );

  // The chains are stitched by the flow, which replaces this tie.
  assign scan_out = '0;

  // INIT
  logic              init_valid;
  logic [ADDR_W-1:0] init_addr;
  logic              init_done;

  acl_init_seq u_init (
    .clk        (core_clk),
    .rst        (rst),
    .init_valid (init_valid),
    .init_addr  (init_addr),
    .init_done  (init_done)
  );

  // REGISTER PORT
  logic               req_level;
  logic               pay_we;
  logic [15:0]        pay_addr;
  logic [31:0]        pay_wdata;
  logic               done_level;
  logic [31:0]        rdata_hold;
  logic               irq_level;

  logic               cfg_we;
  logic [15:0]        cfg_addr;
  logic [31:0]        cfg_wdata;
  logic [31:0]        s1_cfg_rdata;
  logic [31:0]        s2_cfg_rdata;
  logic [31:0]        xbar_cfg_rdata;

  logic               s1_tbl_req;
  logic               s2_tbl_req;
  logic               tbl_we;
  logic [1:0]         tbl_way;
  logic [ADDR_W-1:0]  tbl_addr;
  logic [WORD_W-1:0]  tbl_wdata;
  logic               s1_tbl_done;
  logic               s2_tbl_done;
  logic [WORD_W-1:0]  s1_tbl_rdata;
  logic [WORD_W-1:0]  s2_tbl_rdata;

  logic               cop_req;
  logic [1:0]         cop_kind;
  logic [1:0]         cop_bank;
  logic [ADDR_W-1:0]  cop_addr;
  logic [COUNT_W-1:0] cop_raw;
  logic               cop_taken;
  logic               op_done;
  logic [24:0]        hold_pkt;
  logic [31:0]        hold_byte;

  logic               s1_par_err;
  logic [1:0]         s1_par_way;
  logic [ADDR_W-1:0]  s1_par_addr;
  logic               s2_par_err;
  logic [1:0]         s2_par_way;
  logic [ADDR_W-1:0]  s2_par_addr;
  logic               err_single;
  logic               err_double;
  logic [1:0]         err_bank;
  logic [ADDR_W-1:0]  err_addr;

  acl_reg_bridge u_bridge (
    .clk        (reg_clk),
    .rst        (reg_rst),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .req_level  (req_level),
    .pay_we     (pay_we),
    .pay_addr   (pay_addr),
    .pay_wdata  (pay_wdata),
    .done_level (done_level),
    .rdata_hold (rdata_hold),
    .irq_level  (irq_level)
  );

  acl_reg_core #(
    .PROFILES (PROFILES)
  ) u_reg_core (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .req_level      (req_level),
    .pay_we         (pay_we),
    .pay_addr       (pay_addr),
    .pay_wdata      (pay_wdata),
    .done_level     (done_level),
    .rdata_hold     (rdata_hold),
    .irq_level      (irq_level),
    .init_done      (init_done),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .s1_cfg_rdata   (s1_cfg_rdata),
    .s2_cfg_rdata   (s2_cfg_rdata),
    .xbar_cfg_rdata (xbar_cfg_rdata),
    .s1_tbl_req     (s1_tbl_req),
    .s2_tbl_req     (s2_tbl_req),
    .tbl_we         (tbl_we),
    .tbl_way        (tbl_way),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .s1_tbl_done    (s1_tbl_done),
    .s2_tbl_done    (s2_tbl_done),
    .s1_tbl_rdata   (s1_tbl_rdata),
    .s2_tbl_rdata   (s2_tbl_rdata),
    .cop_req        (cop_req),
    .cop_kind       (cop_kind),
    .cop_bank       (cop_bank),
    .cop_addr       (cop_addr),
    .cop_raw        (cop_raw),
    .cop_taken      (cop_taken),
    .op_done        (op_done),
    .hold_pkt       (hold_pkt),
    .hold_byte      (hold_byte),
    .s1_par_err     (s1_par_err),
    .s1_par_way     (s1_par_way),
    .s1_par_addr    (s1_par_addr),
    .s2_par_err     (s2_par_err),
    .s2_par_way     (s2_par_way),
    .s2_par_addr    (s2_par_addr),
    .err_single     (err_single),
    .err_double     (err_double),
    .err_bank       (err_bank),
    .err_addr       (err_addr)
  );

  // ISSUE
  logic accept;
  logic issue_phase;
  logic pop;

  acl_issue u_issue (
    .clk         (core_clk),
    .rst         (rst),
    .rst_next    (rst_next),
    .init_done   (init_done),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .accept      (accept),
    .issue_phase (issue_phase),
    .cop_req     (cop_req),
    .cop_taken   (cop_taken),
    .pop         (pop)
  );

  // STAGE 1 (E0 to E4)
  // The header key is registered at the accepting edge and hashed on the way to the macros.
  logic                    s1_res_valid;
  logic [LABEL_W-1:0]      s1_res_value;
  logic [WAYS-1:0]         s1_ce;
  logic [WAYS-1:0]         s1_we;
  logic [WAYS*ADDR_W-1:0]  s1_addr;
  logic [WAYS*WORD_W-1:0]  s1_wdata;
  logic [WAYS*WORD_W-1:0]  s1_rdata;

  acl_match_stage #(
    .KEY_W      (KEY1_W),
    .RES_W      (LABEL_W),
    .PROFILES   (PROFILES),
    .HMASK_BASE (HMASK1_BASE),
    .PMASK_BASE (PMASK1_BASE),
    .DEF_BASE   (DEFLABEL_BASE),
    .KEY_STABLE (1'b0),
    .RES_REG    (1'b1)
  ) u_stage1 (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .free_phase (issue_phase),
    .key_valid  (accept),
    .key        (hdr_meta[KEY1_W-1:0]),
    .def_index  (hdr_meta[PORT_LSB +: 4]),
    .res_valid  (s1_res_valid),
    .res_value  (s1_res_value),
    .res_hit    (),
    .res_way    (),
    .res_addr   (),
    .par_err    (s1_par_err),
    .par_way    (s1_par_way),
    .par_addr   (s1_par_addr),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (s1_cfg_rdata),
    .tbl_req    (s1_tbl_req),
    .tbl_we     (tbl_we),
    .tbl_way    (tbl_way),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_done   (s1_tbl_done),
    .tbl_rdata  (s1_tbl_rdata),
    .init_valid (init_valid),
    .init_addr  (init_addr),
    .way_ce     (s1_ce),
    .way_we     (s1_we),
    .way_addr   (s1_addr),
    .way_wdata  (s1_wdata),
    .way_rdata  (s1_rdata)
  );

  // METADATA RING AND CROSSBAR (E5, E6)
  logic [META_W-1:0] ring_meta;
  logic              s2_key_valid;
  logic [KEY2_W-1:0] s2_key;

  acl_meta_ring #(
    .WIDTH (META_W),
    .DEPTH (3)
  ) u_ring (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .issue_phase (issue_phase),
    .write       (accept),
    .write_data  (hdr_meta),
    .read_data   (ring_meta)
  );

  acl_xbar u_xbar (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (xbar_cfg_rdata),
    .label_valid (s1_res_valid),
    .label       (s1_res_value),
    .meta        (ring_meta),
    .key_valid   (s2_key_valid),
    .key         (s2_key)
  );

  // STAGE 2 (E7 to E11)
  // The stage leaves its result unregistered. The verdict queue and the
  // counter operation register it at E11, so the verdict is offered from a
  // flop and can be taken at E12.
  logic                    s2_res_valid;
  logic [ACTION_W-1:0]     s2_res_value;
  logic                    s2_res_hit;
  logic [1:0]              s2_res_way;
  logic [ADDR_W-1:0]       s2_res_addr;
  logic [WAYS-1:0]         s2_ce;
  logic [WAYS-1:0]         s2_we;
  logic [WAYS*ADDR_W-1:0]  s2_addr;
  logic [WAYS*WORD_W-1:0]  s2_wdata;
  logic [WAYS*WORD_W-1:0]  s2_rdata;

  acl_match_stage #(
    .KEY_W      (KEY2_W),
    .RES_W      (ACTION_W),
    .PROFILES   (PROFILES),
    .HMASK_BASE (HMASK2_BASE),
    .PMASK_BASE (PMASK2_BASE),
    .DEF_BASE   (DEFACTION_BASE),
    .KEY_STABLE (1'b1),
    .RES_REG    (1'b0)
  ) u_stage2 (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .free_phase (~issue_phase),
    .key_valid  (s2_key_valid),
    .key        (s2_key),
    .def_index  (s2_key[KEY2_W-1 -: 4]),
    .res_valid  (s2_res_valid),
    .res_value  (s2_res_value),
    .res_hit    (s2_res_hit),
    .res_way    (s2_res_way),
    .res_addr   (s2_res_addr),
    .par_err    (s2_par_err),
    .par_way    (s2_par_way),
    .par_addr   (s2_par_addr),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (s2_cfg_rdata),
    .tbl_req    (s2_tbl_req),
    .tbl_we     (tbl_we),
    .tbl_way    (tbl_way),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_done   (s2_tbl_done),
    .tbl_rdata  (s2_tbl_rdata),
    .init_valid (init_valid),
    .init_addr  (init_addr),
    .way_ce     (s2_ce),
    .way_we     (s2_we),
    .way_addr   (s2_addr),
    .way_wdata  (s2_wdata),
    .way_rdata  (s2_rdata)
  );

  // SLOT PIPELINE
  // Flags of each issue slot, one flop per cycle since the slot's E0. Tag,
  // length and label move only at issue edges, in the slot's own cycles.
  logic [9:0]               header_at;
  logic [10:1]              counter_at;
  logic [5:0][TAG_W-1:0]    slot_tag;
  logic [5:0][LEN_W-1:0]    slot_len;
  logic [1:0][LABEL_W-1:0]  slot_label;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      header_at <= '0;
      counter_at <= '0;
    end else begin
      header_at <= {header_at[8:0], accept};
      counter_at <= {counter_at[9:1], cop_taken};
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_slot
    logic               slot_clk;
    logic               slot_load;
    logic [TAG_W-1:0]   tag_in;
    logic [LEN_W-1:0]   len_in;
    logic [TAG_W-1:0]   tag;
    logic [LEN_W-1:0]   len;

    if (k == 0) begin : g_first
      assign slot_load = accept;
      assign tag_in = hdr_tag;
      assign len_in = hdr_len;
    end else begin : g_next
      assign slot_load = header_at[2*k-1];
      assign tag_in = slot_tag[k-1];
      assign len_in = slot_len[k-1];
    end

    acl_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (slot_load | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        tag <= '0;
        len <= '0;
      end else begin
        tag <= tag_in;
        len <= len_in;
      end
    end

    assign slot_tag[k] = tag;
    assign slot_len[k] = len;

    // The label joins at E8 from the stage-2 key, which holds it until then.
    if (k >= 4) begin : g_label
      logic [LABEL_W-1:0] label_in;
      logic [LABEL_W-1:0] label;

      if (k == 4) begin : g_join
        assign label_in = s2_key[KEY2_W-1 -: LABEL_W];
      end else begin : g_move
        assign label_in = slot_label[k-5];
      end

      always_ff @(posedge slot_clk) begin
        if (rst)
          label <= '0;
        else
          label <= label_in;
      end

      assign slot_label[k-4] = label;
    end
  end

  // VERDICT QUEUE (E11, E12)
  acl_verdict_queue u_queue (
    .clk         (core_clk),
    .rst         (rst),
    .rst_next    (rst_next),
    .scan_en     (scan_en),
    .push        (s2_res_valid),
    .push_action (s2_res_value),
    .push_label  (slot_label[1]),
    .push_tag    (slot_tag[5]),
    .vrd_valid   (vrd_valid),
    .vrd_ready   (vrd_ready),
    .vrd_action  (vrd_action),
    .vrd_label   (vrd_label),
    .vrd_tag     (vrd_tag),
    .pop         (pop)
  );

  // COUNTER OPERATION (E11)
  // A hit and a register-port operation never take the same slot. The operation's
  // kind, bank, address and raw word are held by the register core until
  // op_done, so only its slot flag travels down the pipeline.
  logic               op_valid;
  logic [1:0]         op_kind;
  logic [1:0]         op_bank;
  logic [ADDR_W-1:0]  op_addr;
  logic [LEN_W-1:0]   op_len;
  logic               op_clk;
  logic               op_hit;

  assign op_hit = s2_res_valid & s2_res_hit;

  acl_clock_gate u_gate_op (
    .clk         (core_clk),
    .enable      (op_hit | counter_at[10] | rst),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst)
      op_valid <= 1'b0;
    else
      op_valid <= op_hit | counter_at[10];
  end

  always_ff @(posedge op_clk) begin
    if (rst) begin
      op_kind <= '0;
      op_bank <= '0;
      op_addr <= '0;
      op_len <= '0;
    end else if (counter_at[10]) begin
      op_kind <= cop_kind;
      op_bank <= cop_bank;
      op_addr <= cop_addr;
      op_len <= '0;
    end else begin
      op_kind <= '0;
      op_bank <= s2_res_way;
      op_addr <= s2_res_addr;
      op_len <= slot_len[5];
    end
  end

  // COUNTERS
  logic [WAYS-1:0]          cnt_ce;
  logic [WAYS-1:0]          cnt_we;
  logic [WAYS*ADDR_W-1:0]   cnt_addr;
  logic [WAYS*COUNT_W-1:0]  cnt_wdata;
  logic [WAYS*COUNT_W-1:0]  cnt_rdata;

  acl_counter u_counter (
    .clk        (core_clk),
    .rst        (rst),
    .op_valid   (op_valid),
    .op_kind    (op_kind),
    .op_bank    (op_bank),
    .op_addr    (op_addr),
    .op_len     (op_len),
    .op_raw     (cop_raw),
    .op_done    (op_done),
    .hold_pkt   (hold_pkt),
    .hold_byte  (hold_byte),
    .err_single (err_single),
    .err_double (err_double),
    .err_bank   (err_bank),
    .err_addr   (err_addr),
    .init_valid (init_valid),
    .init_addr  (init_addr),
    .bank_ce    (cnt_ce),
    .bank_we    (cnt_we),
    .bank_addr  (cnt_addr),
    .bank_wdata (cnt_wdata),
    .bank_rdata (cnt_rdata)
  );

  // MACROS
  for (genvar w = 0; w < WAYS; w++) begin : u_s1_way
    acl_sram_256x128 u_ram (
      .clk   (core_clk),
      .ce    (s1_ce[w]),
      .we    (s1_we[w]),
      .addr  (s1_addr[w*ADDR_W +: ADDR_W]),
      .wdata (s1_wdata[w*WORD_W +: WORD_W]),
      .rdata (s1_rdata[w*WORD_W +: WORD_W])
    );
  end

  for (genvar w = 0; w < WAYS; w++) begin : u_s2_way
    acl_sram_256x128 u_ram (
      .clk   (core_clk),
      .ce    (s2_ce[w]),
      .we    (s2_we[w]),
      .addr  (s2_addr[w*ADDR_W +: ADDR_W]),
      .wdata (s2_wdata[w*WORD_W +: WORD_W]),
      .rdata (s2_rdata[w*WORD_W +: WORD_W])
    );
  end

  for (genvar w = 0; w < WAYS; w++) begin : u_cnt_bank
    acl_sram_256x64 u_ram (
      .clk   (core_clk),
      .ce    (cnt_ce[w]),
      .we    (cnt_we[w]),
      .addr  (cnt_addr[w*ADDR_W +: ADDR_W]),
      .wdata (cnt_wdata[w*COUNT_W +: COUNT_W]),
      .rdata (cnt_rdata[w*COUNT_W +: COUNT_W])
    );
  end

endmodule
