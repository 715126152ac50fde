// Verdict queue, a ring of entries whose head drives the verdict port.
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
  localparam int PTR_W = $clog2(QUEUE_DEPTH);

  // The ring holds every verdict that has not been taken, and the port reads the
  // head entry through the read multiplexer. vrd_ready arrives late in the cycle,
  // so it only selects between next-state values of the pointer, the count and
  // vrd_valid that are computed without it. The entries' clock gates depend on
  // the push alone. The issue credits keep a push from ever meeting a full ring.
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] ring;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   read_next;
  logic [PTR_W:0]     count;
  logic [PTR_W:0]     count_push;
  logic [ENTRY_W-1:0] push_entry;
  logic               valid_kept;
  logic               valid_popped;

  assign push_entry = {push_action, push_label, push_tag};
  assign pop = vrd_valid & vrd_ready;

  // RING
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic ring_clk;

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == PTR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk)
      ring[i] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_ptr <= '0;
    else if (push)
      write_ptr <= write_ptr + PTR_W'(1);
  end

  // LATE SELECT
  assign read_next = read_ptr + PTR_W'(1);
  assign count_push = count + (PTR_W+1)'(push);
  assign valid_kept = (count_push != '0);
  assign valid_popped = (count_push > (PTR_W+1)'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      count <= '0;
      vrd_valid <= 1'b0;
    end else begin
      read_ptr <= pop ? read_next : read_ptr;
      count <= pop ? count_push - (PTR_W+1)'(1) : count_push;
      vrd_valid <= pop ? valid_popped : valid_kept;
    end
  end

  assign {vrd_action, vrd_label, vrd_tag} = ring[read_ptr];

endmodule
