// Verdict queue, a ring of entries and a two-slot port stage.
module acl_verdict_queue
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_next,  // rst at the next edge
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

  // Verdicts are written into a ring and move from it, in order, into two port
  // slots that are filled and emptied alternately. The port shows the head slot
  // through a two-way multiplexer. vrd_ready arrives late in the cycle, so it
  // only selects between next-state values of the head select, the slot flags
  // and vrd_valid that are computed without it. A slot emptied at one edge is
  // refilled at the next at the earliest, so that every load enable and clock
  // gate depends on registers and the push alone. The issue credits keep a push
  // from ever meeting a full ring.
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] ring;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W:0]     ring_count;
  logic [ENTRY_W-1:0] push_entry;
  logic [ENTRY_W-1:0] fill_entry;
  logic               fill;
  logic               fill_select;      // slot that the next verdict goes to
  logic               head_select;      // slot that the port shows
  logic [1:0]         slot_full;
  logic [1:0][ENTRY_W-1:0] slot;
  logic [1:0]         full_kept;
  logic [1:0]         full_popped;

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

  // The pushed verdict goes straight to a free slot when the ring has nothing older.
  assign fill = ~slot_full[fill_select] & ((ring_count != '0) | push);
  assign fill_entry = (ring_count != '0) ? ring[read_ptr] : push_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      ring_count <= '0;
      fill_select <= 1'b0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr <= read_ptr + PTR_W'(fill);
      ring_count <= ring_count + (PTR_W+1)'(push) - (PTR_W+1)'(fill);
      fill_select <= fill_select ^ fill;
    end
  end

  // PORT SLOTS
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic slot_clk;
    logic fill_here;

    assign fill_here = fill & (fill_select == 1'(k));
    assign full_kept[k] = slot_full[k] | fill_here;
    assign full_popped[k] = (slot_full[k] & (head_select != 1'(k))) | fill_here;

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      slot[k] <= fill_entry;
  end

  // LATE SELECT
  // vrd_valid is cleared one edge ahead of rst, so that no verdict is taken at
  // an edge at which rst is active.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_select <= 1'b0;
      slot_full <= '0;
      vrd_valid <= 1'b0;
    end else begin
      head_select <= pop ? ~head_select : head_select;
      slot_full <= pop ? full_popped : full_kept;
      vrd_valid <= ~rst_next & (pop ? full_popped[~head_select] : full_kept[head_select]);
    end
  end

  assign {vrd_action, vrd_label, vrd_tag} = slot[head_select];

endmodule
