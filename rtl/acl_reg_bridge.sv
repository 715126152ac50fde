// Register port logic on reg_clk, from the input flops to the crossings into the core.
module acl_reg_bridge (
  input  logic        clk,               // reg_clk
  input  logic        rst,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // To the core
  output logic        req_level,
  output logic        pay_we,
  output logic [15:0] pay_addr,
  output logic [31:0] pay_wdata,

  // From the core
  input  logic        done_level,
  input  logic [31:0] rdata_hold,
  input  logic        irq_level
);

  // PORT CAPTURE
  logic        port_req_q;
  logic        port_we_q;
  logic [15:0] port_addr_q;
  logic [31:0] port_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_req_q   <= 1'b0;
      port_we_q    <= 1'b0;
      port_addr_q  <= '0;
      port_wdata_q <= '0;
    end
    else begin
      port_req_q   <= reg_req;
      port_we_q    <= reg_we;
      port_addr_q  <= reg_addr;
      port_wdata_q <= reg_wdata;
    end
  end

  // CROSSINGS FROM THE CORE
  logic done_sync;
  logic irq_sync;

  acl_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk (clk),
    .d   (done_level),
    .q   (done_sync)
  );

  acl_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk (clk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  // HANDSHAKE
  // A new access starts only once the core has dropped done for the previous
  // one, so a done that is still on its way back is never taken for the new
  // request.
  logic start;

  assign start = ~rst & port_req_q & ~req_level & ~reg_ack & ~done_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_level <= 1'b0;
    end
    else if (start) begin
      req_level <= 1'b1;
    end
    else if (!port_req_q) begin
      req_level <= 1'b0;
    end
  end

  // The payload has no reset and loads only when an access starts, so a
  // reset of this domain never changes an access that the core has copied
  // or is about to copy.
  always_ff @(posedge clk) begin
    if (start) begin
      pay_we    <= port_we_q;
      pay_addr  <= port_addr_q;
      pay_wdata <= port_wdata_q;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  // rdata_hold is stable while done_sync is high, because the core clears it
  // only after the request has fallen.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end
    else if (req_level && done_sync && !reg_ack) begin
      reg_ack   <= 1'b1;
      reg_rdata <= rdata_hold;
    end
    else if (!port_req_q) begin
      reg_ack   <= 1'b0;
    end
  end

  // INTERRUPT
  // One more flop after the synchronizer gives reg_irq a reset, so it is low
  // during a reg_clk reset like the other outputs.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_irq <= 1'b0;
    end
    else begin
      reg_irq <= irq_sync;
    end
  end

endmodule
