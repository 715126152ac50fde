// Walks every table and counter address once after the core reset.
module acl_init_seq (
  input  logic       clk,
  input  logic       rst,
  output logic       init_valid,
  output logic [7:0] init_addr,
  output logic       init_done
);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_valid <= 1'b0;
      init_addr  <= '0;
      init_done  <= 1'b0;
    end
    else if (init_valid) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255) begin
        init_valid <= 1'b0;
        init_done  <= 1'b1;
      end
    end
    else if (!init_done) begin
      init_valid <= 1'b1;
    end
  end

endmodule
