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

  // First rising edge after the last fall and the last rise of core_rst_n
  longint rst_fall_edge = 0;
  longint rst_rise_edge = 0;
  realtime clk_rise_time = -1.0;
  realtime rst_change_time = -2.0;
  bit rst_at_edge = 1'b0;   // core_rst_n changed in the time step of a rising edge

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    clk_rise_time = $realtime;
    if (rst_change_time == clk_rise_time)
      rst_at_edge = 1'b1;
  end

  // A change in the time step of a rising edge may or may not be sampled there, so the bench flags it.
  always @(core_rst_n) begin
    if (core_rst_n)
      rst_rise_edge = edge_count + 1;
    else
      rst_fall_edge = edge_count + 1;
    rst_change_time = $realtime;
    if (rst_change_time == clk_rise_time)
      rst_at_edge = 1'b1;
  end

  always @(posedge reg_clk)
    req_at_edge <= reg_req;
endinterface
