// Issue phase, header acceptance, verdict credits and counter operation slots.
module acl_issue
  import acl_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_next,   // rst at the next edge
  input  logic init_done,

  // HEADER PORT
  input  logic hdr_valid,
  output logic hdr_ready,
  output logic accept,       // header accepted at this edge
  output logic issue_phase,  // the next edge is an issue edge

  // COUNTER OPERATIONS
  input  logic cop_req,
  output logic cop_taken,

  // VERDICT QUEUE
  input  logic pop
);

  localparam int WAIT_LIMIT = 16;

  logic [3:0] credits;  // verdict queue entries not held by a header
  logic [3:0] credits_popped;
  logic [3:0] credits_kept;
  logic [4:0] wait_count;
  logic       skip;
  logic       cop_slot;  // the waiting operation takes this issue edge

  assign accept = hdr_valid & hdr_ready;
  assign cop_slot = issue_phase & cop_req & ~accept;

  // PHASE
  always_ff @(posedge clk) begin
    if (rst)
      issue_phase <= 1'b0;
    else
      issue_phase <= ~issue_phase;
  end

  // CREDITS
  // pop comes from vrd_ready late in the cycle, so it selects between two sums.
  assign credits_popped = accept ? credits : credits + 4'd1;
  assign credits_kept = accept ? credits - 4'd1 : credits;

  always_ff @(posedge clk) begin
    if (rst)
      credits <= 4'(QUEUE_DEPTH);
    else
      credits <= pop ? credits_popped : credits_kept;
  end

  // COUNTER SLOT WAIT
  // Issue edges that a waiting operation lost to a header are counted, and
  // after WAIT_LIMIT of them the next issue edge is kept free of headers.
  always_ff @(posedge clk) begin
    if (rst)
      wait_count <= '0;
    else if (~cop_req | cop_slot)
      wait_count <= '0;
    else if (issue_phase & (wait_count != 5'(WAIT_LIMIT)))
      wait_count <= wait_count + 5'd1;
  end

  assign skip = cop_req & (wait_count == 5'(WAIT_LIMIT));

  // READY
  // hdr_ready is computed at the free edge ahead of each issue edge, where no
  // header is accepted, so only a verdict taken at that edge adds a credit.
  // It is cleared one edge ahead of rst, so that no header is accepted at an
  // edge at which rst is active.
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_ready <= 1'b0;
      cop_taken <= 1'b0;
    end else begin
      hdr_ready <= ~rst_next & ~issue_phase & init_done & ((credits != 4'd0) | pop) & ~skip;
      cop_taken <= cop_slot;
    end
  end

  // RESET CHECK
  // A header accepted while rst is active is lost without a verdict.
  always_ff @(posedge clk)
    assert (!(rst === 1'b1 && accept === 1'b1))
      else $error("header accepted while the core reset is active");

endmodule
