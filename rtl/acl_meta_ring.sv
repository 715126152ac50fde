// Ring of metadata entries that holds each header until the crossbar reads it.
module acl_meta_ring
  import acl_pkg::*;
#(
  parameter int WIDTH = META_W,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             issue_phase,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // The pointer steps at every issue edge, with or without a header. The
  // crossbar reads an entry DEPTH issue edges after it was written, so the
  // entry it reads is the one the pointer has come back to.
  logic [DEPTH-1:0] pointer;
  logic [WIDTH-1:0] entry [DEPTH];

  always_ff @(posedge clk) begin
    if (rst)
      pointer <= DEPTH'(1);
    else if (issue_phase)
      pointer <= {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & pointer[i]) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst)
        value <= '0;
      else
        value <= write_data;
    end

    assign entry[i] = value;
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (entry[i] & {WIDTH{pointer[i]}});
    end
  end

endmodule
