// Simulation model of the kit's 256x128 SRAM macro with a plain write.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  integer     i;

  // POWER-UP CONTENT
  // A real macro powers up with arbitrary words. With +ram_seed=N every word
  // starts from a pattern drawn from N and the instance name, valid and check
  // bits included, so an entry that initialization misses is seen as garbage
  // and not as a clean zero. Without the plusarg the array starts as the
  // simulator leaves it (unknown in a four-state simulator).
  integer     seed;
  integer     k;
  reg [767:0] path;

  initial begin
    if ($value$plusargs("ram_seed=%d", seed)) begin
      $sformat(path, "%m");
      for (k = 0; k < 96; k = k + 1)
        seed = seed * 31 + path[8 * k +: 8];
      for (k = 0; k < 256; k = k + 1)
        mem[k] = {$random(seed), $random(seed), $random(seed), $random(seed)};
    end
  end

  // The read returns the old word on a write cycle. An unknown address or write
  // enable with chip enable high spoils every word, as the kit's model does.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= {128{1'bx}};
        rd_out <= {128{1'bx}};
      end
      else begin
        rd_out <= mem[addr_in];
        if (we_in)
          mem[addr_in] <= wd_in;
      end
    end
    else if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end
    else begin
      if (we_in !== 1'b0)
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
  end
endmodule
