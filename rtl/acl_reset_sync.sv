// Synchronizes an asynchronous active-low reset into an active-high synchronous reset.
// Both the assertion and the release pass the two-flop synchronizer.
//
// With LEAD = 1 one more flop follows the synchronizer and gives rst, so that
// rst_next, the synchronizer's output, is the value that rst takes at the next
// edge. A port's handshake flop that is cleared by rst_next as well as by rst
// is low at every edge at which rst is active. With LEAD = 0, rst is the
// synchronizer's output and rst_next equals it.
module acl_reset_sync #(
  parameter bit LEAD = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_next
);

  logic rst_n_sync;

  acl_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst_next = ~rst_n_sync;

  if (LEAD) begin : g_lead
    logic rst_q;

    always_ff @(posedge clk)
      rst_q <= rst_next;

    assign rst = rst_q;
  end else begin : g_direct
    assign rst = rst_next;
  end

endmodule
