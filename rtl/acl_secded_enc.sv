// Extended Hamming (64,57) encoder for the counter word.
module acl_secded_enc (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // Code position of data bit d. Positions 1, 2, 4, 8, 16 and 32 carry the
  // check bits, position 0 the overall parity, and the data fills the rest
  // in ascending order.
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

  // Data bits covered by check bit k
  function automatic logic [56:0] check_mask(input int k);
    logic [56:0] mask;
    for (int d = 0; d < 57; d++) begin
      mask[d] = ((data_position(d) >> k) & 1) == 1;
    end
    return mask;
  endfunction

  logic [5:0] check;

  for (genvar d = 0; d < 57; d++) begin : g_data
    assign code[data_position(d)] = data[d];
  end

  for (genvar k = 0; k < 6; k++) begin : g_check
    assign check[k] = ^(data & check_mask(k));
    assign code[1 << k] = check[k];
  end

  assign code[0] = ^{data, check};

endmodule
