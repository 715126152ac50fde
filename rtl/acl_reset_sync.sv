// Synchronizes an asynchronous active-low reset into an active-high synchronous reset.
module acl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  acl_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
