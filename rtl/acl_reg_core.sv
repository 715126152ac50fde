// Core side of the register port with the register map, command engine and interrupt.
module acl_reg_core #(
  parameter int PROFILES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // From the bridge (reg_clk)
  input  logic         req_level,
  input  logic         pay_we,
  input  logic [15:0]  pay_addr,
  input  logic [31:0]  pay_wdata,

  // To the bridge
  output logic         done_level,
  output logic [31:0]  rdata_hold,
  output logic         irq_level,

  // Init
  input  logic         init_done,

  // Configuration bus
  output logic         cfg_we,
  output logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [31:0]  s1_cfg_rdata,
  input  logic [31:0]  s2_cfg_rdata,
  input  logic [31:0]  xbar_cfg_rdata,

  // Table port
  output logic         s1_tbl_req,
  output logic         s2_tbl_req,
  output logic         tbl_we,
  output logic [1:0]   tbl_way,
  output logic [7:0]   tbl_addr,
  output logic [127:0] tbl_wdata,
  input  logic         s1_tbl_done,
  input  logic         s2_tbl_done,
  input  logic [127:0] s1_tbl_rdata,
  input  logic [127:0] s2_tbl_rdata,

  // Counter operations
  output logic         cop_req,
  output logic [1:0]   cop_kind,
  output logic [1:0]   cop_bank,
  output logic [7:0]   cop_addr,
  output logic [63:0]  cop_raw,
  input  logic         cop_taken,
  input  logic         op_done,
  input  logic [24:0]  hold_pkt,
  input  logic [31:0]  hold_byte,

  // Errors
  input  logic         s1_par_err,
  input  logic [1:0]   s1_par_way,
  input  logic [7:0]   s1_par_addr,
  input  logic         s2_par_err,
  input  logic [1:0]   s2_par_way,
  input  logic [7:0]   s2_par_addr,
  input  logic         err_single,
  input  logic         err_double,
  input  logic [1:0]   err_bank,
  input  logic [7:0]   err_addr
);

  // Word indices within 0x0000 to 0x005F
  localparam logic [4:0] IDX_ID       = 5'd0;
  localparam logic [4:0] IDX_STATUS   = 5'd1;
  localparam logic [4:0] IDX_IRQ_STAT = 5'd2;
  localparam logic [4:0] IDX_IRQ_EN   = 5'd3;
  localparam logic [4:0] IDX_S1_LOG   = 5'd4;
  localparam logic [4:0] IDX_S2_LOG   = 5'd5;
  localparam logic [4:0] IDX_CNT_LOG  = 5'd6;
  localparam logic [4:0] IDX_DATA0    = 5'd8;
  localparam logic [4:0] IDX_DATA1    = 5'd9;
  localparam logic [4:0] IDX_DATA2    = 5'd10;
  localparam logic [4:0] IDX_DATA3    = 5'd11;
  localparam logic [4:0] IDX_CMD      = 5'd12;
  localparam logic [4:0] IDX_RDATA0   = 5'd16;
  localparam logic [4:0] IDX_RDATA1   = 5'd17;
  localparam logic [4:0] IDX_RDATA2   = 5'd18;
  localparam logic [4:0] IDX_RDATA3   = 5'd19;
  localparam logic [4:0] IDX_CNT_PKT  = 5'd20;
  localparam logic [4:0] IDX_CNT_BYTE = 5'd21;

  localparam logic [2:0] OP_RULE_WRITE = 3'd0;
  localparam logic [2:0] OP_RULE_RAW   = 3'd1;
  localparam logic [2:0] OP_RULE_READ  = 3'd2;
  localparam logic [2:0] OP_CNT_READ   = 3'd3;
  localparam logic [2:0] OP_CNT_CLEAR  = 3'd4;
  localparam logic [2:0] OP_CNT_RAW    = 3'd5;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_DECODE,
    ST_CFG_ADDR,
    ST_CFG_DATA,
    ST_CMD,
    ST_TABLE,
    ST_COUNTER
  } state_t;

  state_t state;

  // REQUEST SYNCHRONIZER
  // It has no reset, so a core reset neither drops a request that was already
  // answered nor lets it run a second time after initialization.
  logic req_sync;

  acl_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // ACCESS COPY
  // The access is performed from this copy, never from the payload flops of
  // the other domain.
  logic        start;
  logic        acc_gclk;
  logic        acc_we;
  logic [15:2] acc_addr;                // bits 1:0 of an address are ignored
  logic [31:0] acc_wdata;

  assign start = (state == ST_IDLE) & ~rst & init_done & req_sync & ~done_level;

  acl_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gated_clk   (acc_gclk)
  );

  always_ff @(posedge acc_gclk) begin
    if (rst) begin
      acc_we    <= 1'b0;
      acc_addr  <= '0;
      acc_wdata <= '0;
    end
    else begin
      acc_we    <= pay_we;
      acc_addr  <= pay_addr[15:2];
      acc_wdata <= pay_wdata;
    end
  end

  // ADDRESS DECODE
  logic       acc_local;
  logic [4:0] acc_index;
  logic       local_write;
  logic       cmd_write;

  assign acc_local   = (acc_addr[15:7] == 9'd0) & (acc_addr[6:5] != 2'b11);
  assign acc_index   = acc_addr[6:2];
  assign local_write = (state == ST_DECODE) & acc_local & acc_we;
  assign cmd_write   = local_write & (acc_index == IDX_CMD);

  // COMMAND FIELDS
  logic [2:0] cmd_op;
  logic       cmd_stage;
  logic [1:0] cmd_way;
  logic [7:0] cmd_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_op    <= '0;
      cmd_stage <= 1'b0;
      cmd_way   <= '0;
      cmd_addr  <= '0;
    end
    else if (cmd_write) begin
      cmd_op    <= acc_wdata[14:12];
      cmd_stage <= acc_wdata[10];
      cmd_way   <= acc_wdata[9:8];
      cmd_addr  <= acc_wdata[7:0];
    end
  end

  // DATA REGISTERS
  logic [3:0][31:0] data_word;

  for (genvar i = 0; i < 4; i++) begin : g_data
    logic        data_load;
    logic        data_gclk;
    logic [31:0] word_q;

    assign data_load = local_write & (acc_index == IDX_DATA0 + 5'(i));

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_load | rst),
      .test_enable (scan_en),
      .gated_clk   (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      if (rst) begin
        word_q <= '0;
      end
      else begin
        word_q <= acc_wdata;
      end
    end

    assign data_word[i] = word_q;
  end

  // STATE MACHINE
  logic cmd_table;
  logic cmd_counter;
  logic table_done;
  logic finish;

  assign cmd_table   = (cmd_op == OP_RULE_WRITE) | (cmd_op == OP_RULE_RAW) | (cmd_op == OP_RULE_READ);
  assign cmd_counter = (cmd_op == OP_CNT_READ) | (cmd_op == OP_CNT_CLEAR) | (cmd_op == OP_CNT_RAW);

  assign table_done = cmd_stage ? s2_tbl_done : s1_tbl_done;

  always_comb begin
    finish = 1'b0;
    case (state)
      ST_DECODE:   finish = ~cmd_write & (acc_local | acc_we);
      ST_CFG_DATA: finish = 1'b1;
      ST_CMD:      finish = ~cmd_table & ~cmd_counter;
      ST_TABLE:    finish = table_done;
      ST_COUNTER:  finish = op_done;
      default:     finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
    end
    else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_DECODE;
          end
        end
        ST_DECODE: begin
          if (cmd_write) begin
            state <= ST_CMD;
          end
          else if (!acc_local && !acc_we) begin
            state <= ST_CFG_ADDR;
          end
          else begin
            state <= ST_IDLE;
          end
        end
        ST_CFG_ADDR: begin
          state <= ST_CFG_DATA;
        end
        ST_CFG_DATA: begin
          state <= ST_IDLE;
        end
        ST_CMD: begin
          if (cmd_table) begin
            state <= ST_TABLE;
          end
          else if (cmd_counter) begin
            state <= ST_COUNTER;
          end
          else begin
            state <= ST_IDLE;
          end
        end
        ST_TABLE: begin
          if (table_done) begin
            state <= ST_IDLE;
          end
        end
        ST_COUNTER: begin
          if (op_done) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // CONFIGURATION BUS
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_we    <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end
    else if (state == ST_DECODE && !acc_local) begin
      cfg_we    <= acc_we;
      cfg_addr  <= {acc_addr, 2'b00};
      cfg_wdata <= acc_wdata;
    end
    else begin
      cfg_we    <= 1'b0;
    end
  end

  // TABLE PORT
  logic tbl_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_tbl_req <= 1'b0;
      s2_tbl_req <= 1'b0;
      tbl_we     <= 1'b0;
      tbl_parity <= 1'b0;
    end
    else if (state == ST_CMD && cmd_table) begin
      s1_tbl_req <= ~cmd_stage;
      s2_tbl_req <= cmd_stage;
      tbl_we     <= (cmd_op != OP_RULE_READ);
      if (cmd_op == OP_RULE_WRITE) begin
        tbl_parity <= ^{data_word[3][30:0], data_word[2], data_word[1], data_word[0]};
      end
      else begin
        tbl_parity <= data_word[3][31];
      end
    end
    else if (state == ST_TABLE && table_done) begin
      s1_tbl_req <= 1'b0;
      s2_tbl_req <= 1'b0;
    end
  end

  assign tbl_way   = cmd_way;
  assign tbl_addr  = cmd_addr;
  assign tbl_wdata = {tbl_parity, data_word[3][30:0], data_word[2], data_word[1], data_word[0]};

  // RULE READ DATA
  logic [3:0][31:0] rule_word;
  logic             rule_load;
  logic             rule_gclk;
  logic [127:0]     table_rdata;

  assign rule_load   = (state == ST_TABLE) & table_done & (cmd_op == OP_RULE_READ);
  assign table_rdata = cmd_stage ? s2_tbl_rdata : s1_tbl_rdata;

  acl_clock_gate u_rule_gate (
    .clk         (clk),
    .enable      (rule_load | rst),
    .test_enable (scan_en),
    .gated_clk   (rule_gclk)
  );

  always_ff @(posedge rule_gclk) begin
    if (rst) begin
      rule_word[0] <= '0;
      rule_word[1] <= '0;
      rule_word[2] <= '0;
      rule_word[3] <= '0;
    end
    else begin
      rule_word[0] <= table_rdata[31:0];
      rule_word[1] <= table_rdata[63:32];
      rule_word[2] <= table_rdata[95:64];
      rule_word[3] <= table_rdata[127:96];
    end
  end

  // COUNTER OPERATION
  // DATA stays unchanged until op_done, because no other access starts
  // before the command has finished, so the raw word is taken from it directly.
  always_ff @(posedge clk) begin
    if (rst) begin
      cop_req  <= 1'b0;
      cop_kind <= '0;
    end
    else if (state == ST_CMD && cmd_counter) begin
      cop_req  <= 1'b1;
      cop_kind <= 2'(cmd_op - OP_RULE_READ);
    end
    else if (cop_taken) begin
      cop_req  <= 1'b0;
    end
  end

  assign cop_bank = cmd_way;
  assign cop_addr = cmd_addr;
  assign cop_raw  = {data_word[1], data_word[0]};

  // STATUS AND LOGS
  logic [3:0] irq_stat;
  logic [3:0] irq_en;
  logic [3:0] irq_clear;
  logic [3:0] irq_event;
  logic [3:0] irq_kept;
  logic [9:0] s1_log;
  logic [9:0] s2_log;
  logic [10:0] cnt_log;

  assign irq_clear = (local_write && acc_index == IDX_IRQ_STAT) ? acc_wdata[3:0] : 4'd0;
  assign irq_event = {err_double, err_single, s2_par_err, s1_par_err};
  assign irq_kept  = irq_stat & ~irq_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_stat <= '0;
    end
    else begin
      irq_stat <= irq_kept | irq_event;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_en <= '0;
    end
    else if (local_write && acc_index == IDX_IRQ_EN) begin
      irq_en <= acc_wdata[3:0];
    end
  end

  // A log takes the first error after its status bit was cleared. The counter
  // log follows both counter bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_log  <= '0;
      s2_log  <= '0;
      cnt_log <= '0;
    end
    else begin
      if (s1_par_err && !irq_kept[0]) begin
        s1_log <= {s1_par_way, s1_par_addr};
      end
      if (s2_par_err && !irq_kept[1]) begin
        s2_log <= {s2_par_way, s2_par_addr};
      end
      if ((err_single || err_double) && irq_kept[3:2] == 2'b00) begin
        cnt_log <= {err_double, err_bank, err_addr};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end
    else begin
      irq_level <= |(irq_stat & irq_en);
    end
  end

  // READ DATA
  logic [31:0] local_rdata;
  logic [31:0] finish_data;

  always_comb begin
    local_rdata = '0;
    case (acc_index)
      IDX_ID:       local_rdata = {16'h4143, 8'd1, 8'(PROFILES)};
      IDX_STATUS:   local_rdata = {31'd0, init_done};
      IDX_IRQ_STAT: local_rdata = {28'd0, irq_stat};
      IDX_IRQ_EN:   local_rdata = {28'd0, irq_en};
      IDX_S1_LOG:   local_rdata = {22'd0, s1_log};
      IDX_S2_LOG:   local_rdata = {22'd0, s2_log};
      IDX_CNT_LOG:  local_rdata = {15'd0, cnt_log[10], 6'd0, cnt_log[9:0]};
      IDX_DATA0:    local_rdata = data_word[0];
      IDX_DATA1:    local_rdata = data_word[1];
      IDX_DATA2:    local_rdata = data_word[2];
      IDX_DATA3:    local_rdata = data_word[3];
      IDX_RDATA0:   local_rdata = rule_word[0];
      IDX_RDATA1:   local_rdata = rule_word[1];
      IDX_RDATA2:   local_rdata = rule_word[2];
      IDX_RDATA3:   local_rdata = rule_word[3];
      IDX_CNT_PKT:  local_rdata = {7'd0, hold_pkt};
      IDX_CNT_BYTE: local_rdata = hold_byte;
      default:      local_rdata = '0;
    endcase
  end

  always_comb begin
    if (state == ST_CFG_DATA) begin
      finish_data = s1_cfg_rdata | s2_cfg_rdata | xbar_cfg_rdata;
    end
    else if (state == ST_DECODE && !acc_we) begin
      finish_data = local_rdata;
    end
    else begin
      finish_data = '0;
    end
  end

  // DONE AND READ-DATA HOLD
  // Both clear only while the synchronized request is low, core reset
  // included, so a handshake whose done has risen always ends with stable
  // data. A request that fell while its access ran gets no done.
  logic req_fell;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_fell <= 1'b0;
    end
    else if (start) begin
      req_fell <= 1'b0;
    end
    else if (!req_sync) begin
      req_fell <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!req_sync) begin
      done_level <= 1'b0;
      rdata_hold <= '0;
    end
    else if (finish && !req_fell) begin
      done_level <= 1'b1;
      rdata_hold <= finish_data;
    end
  end

endmodule
