// Extended Hamming (64,57) decoder with single-bit correction and double-bit detection.
module acl_secded_dec (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic        err_single,
  output logic        err_double
);

  // Code position of data bit d, as in the encoder
  function automatic int data_position(input int d);
    int count;
    int position;
    count = -1;
    position = 2;
    while (count < d) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return position;
  endfunction

  // Code positions covered by syndrome bit k
  function automatic logic [63:0] syndrome_mask(input int k);
    logic [63:0] mask;
    for (int p = 0; p < 64; p++) begin
      mask[p] = ((p >> k) & 1) == 1;
    end
    return mask;
  endfunction

  logic [5:0] syndrome;
  logic       parity_bad;

  for (genvar k = 0; k < 6; k++) begin : g_syndrome
    assign syndrome[k] = ^(code & syndrome_mask(k));
  end

  assign parity_bad = ^code;

  // A bad overall parity is one flipped bit, at the syndrome's position or at
  // position 0 when the syndrome is zero.
  assign err_single = parity_bad;
  assign err_double = ~parity_bad & (syndrome != 6'd0);

  for (genvar d = 0; d < 57; d++) begin : g_data
    localparam int POSITION = data_position(d);
    assign data[d] = code[POSITION] ^ (parity_bad & (syndrome == 6'(POSITION)));
  end

endmodule
