// Verdict queue whose head entry drives the verdict port.
module acl_verdict_queue
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // PUSH (E11)
  input  logic                push,
  input  logic [ACTION_W-1:0] push_action,
  input  logic [LABEL_W-1:0]  push_label,
  input  logic [TAG_W-1:0]    push_tag,

  // VERDICT PORT
  output logic                vrd_valid,
  input  logic                vrd_ready,
  output logic [ACTION_W-1:0] vrd_action,
  output logic [LABEL_W-1:0]  vrd_label,
  output logic [TAG_W-1:0]    vrd_tag,
  output logic                pop
);

  localparam int ENTRY_W = ACTION_W + LABEL_W + TAG_W;

  // Entries move one place toward the head at each pop, so the head is
  // always entry 0 and the port is driven from its flops. The issue credits
  // keep a push from ever meeting a full queue.
  logic [QUEUE_DEPTH-1:0] filled;
  logic [QUEUE_DEPTH:0]   filled_ext;
  logic [QUEUE_DEPTH-1:0] kept;
  logic [QUEUE_DEPTH-1:0] load_push;
  logic [QUEUE_DEPTH-1:0] load_next;
  logic [ENTRY_W-1:0]     entry [QUEUE_DEPTH];
  logic [ENTRY_W-1:0]     behind [QUEUE_DEPTH];
  logic [ENTRY_W-1:0]     push_entry;

  assign pop = filled[0] & vrd_ready;
  assign push_entry = {push_action, push_label, push_tag};
  assign filled_ext = {1'b0, filled};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] value;

    assign kept[i] = pop ? filled_ext[i+1] : filled_ext[i];
    if (i == 0) begin : g_head
      assign load_push[i] = push & ~kept[i];
    end else begin : g_body
      assign load_push[i] = push & ~kept[i] & kept[i-1];
    end
    if (i == QUEUE_DEPTH - 1) begin : g_tail
      assign behind[i] = '0;
    end else begin : g_inner
      assign behind[i] = entry[i+1];
    end
    assign load_next[i] = pop & filled_ext[i+1];

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_push[i] | load_next[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst)
        value <= '0;
      else if (load_push[i])
        value <= push_entry;
      else
        value <= behind[i];
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst)
      filled <= '0;
    else
      filled <= kept | load_push;
  end

  assign vrd_valid = filled[0];
  assign {vrd_action, vrd_label, vrd_tag} = entry[0];

endmodule
