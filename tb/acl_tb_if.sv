`timescale 1ns/1ps

interface acl_tb_if;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Header and verdict
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [255:0] hdr_meta = '0;
  logic [13:0] hdr_len = '0;
  logic [7:0] hdr_tag = '0;
  logic vrd_valid;
  logic vrd_ready = 1'b0;
  logic [23:0] vrd_action;
  logic [11:0] vrd_label;
  logic [7:0] vrd_tag;

  // Register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  // Test
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Rising edges of core_clk, and reg_req as the port last sampled it
  longint edge_count = 0;
  logic req_at_edge = 1'b0;

  always @(posedge core_clk)
    edge_count <= edge_count + 1;

  always @(posedge reg_clk)
    req_at_edge <= reg_req;
endinterface
