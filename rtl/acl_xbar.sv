// Class table and byte crossbar that build the stage-2 key from the label and metadata.
module acl_xbar
  import acl_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // CONFIGURATION BUS
  input  logic               cfg_we,
  input  logic [15:0]        cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic [31:0]        cfg_rdata,

  // LABEL AND METADATA
  input  logic               label_valid,
  input  logic [LABEL_W-1:0] label,
  input  logic [META_W-1:0]  meta,

  // STAGE-2 KEY (E6)
  output logic               key_valid,
  output logic [KEY2_W-1:0]  key
);

  localparam int LOW_SLOTS = 6;
  localparam int HIGH_SLOTS = SLOTS - LOW_SLOTS;

  // CLASS TABLE
  logic [SLOTS-1:0][BYTE_SEL_W-1:0] table_sel [CLASSES];
  logic [31:0]                      table_words [CLASSES][2];
  logic                             sel_area;
  logic [31:0]                      read_value;

  assign sel_area = cfg_addr[15:7] == SEL_BASE[15:7];

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic                               low_write;
    logic                               high_write;
    logic                               low_clk;
    logic                               high_clk;
    logic [LOW_SLOTS*BYTE_SEL_W-1:0]    low_value;
    logic [HIGH_SLOTS*BYTE_SEL_W-1:0]   high_value;

    assign low_write = cfg_we & sel_area & (cfg_addr[6:3] == 4'(c)) & ~cfg_addr[2];
    assign high_write = cfg_we & sel_area & (cfg_addr[6:3] == 4'(c)) & cfg_addr[2];

    acl_clock_gate u_gate_low (
      .clk         (clk),
      .enable      (low_write | rst),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    acl_clock_gate u_gate_high (
      .clk         (clk),
      .enable      (high_write | rst),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (rst)
        low_value <= '0;
      else
        low_value <= cfg_wdata[LOW_SLOTS*BYTE_SEL_W-1:0];
    end

    always_ff @(posedge high_clk) begin
      if (rst)
        high_value <= '0;
      else
        high_value <= cfg_wdata[HIGH_SLOTS*BYTE_SEL_W-1:0];
    end

    assign table_sel[c] = {high_value, low_value};
    assign table_words[c][0] = 32'(low_value);
    assign table_words[c][1] = 32'(high_value);
  end

  assign read_value = sel_area ? table_words[cfg_addr[6:3]][cfg_addr[2]] : '0;

  always_ff @(posedge clk) begin
    if (rst)
      cfg_rdata <= '0;
    else
      cfg_rdata <= read_value;
  end

  // CLASS LOOKUP (E5)
  logic                             select_valid;
  logic [SLOTS-1:0][BYTE_SEL_W-1:0] select;
  logic                             select_clk;

  acl_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (label_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst)
      select <= '0;
    else
      select <= table_sel[label[LABEL_W-1 -: 4]];
  end

  // CROSSBAR (E6)
  // The label is still held by stage 1 here, because its next result
  // register load is two cycles after the one that produced this label.
  logic [META_W/8-1:0][7:0]   meta_bytes;
  logic [SLOTS-1:0][7:0]      picked;
  logic                       key_clk;

  assign meta_bytes = meta;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    assign picked[j] = meta_bytes[select[j]];
  end

  acl_clock_gate u_gate_key (
    .clk         (clk),
    .enable      (select_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      key_valid <= 1'b0;
    end else begin
      select_valid <= label_valid;
      key_valid <= select_valid;
    end
  end

  always_ff @(posedge key_clk) begin
    if (rst)
      key <= '0;
    else
      key <= {label, picked};
  end

endmodule
