// Entry SEC-DED encoder (64,57)
module bank_ecc_encode (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  logic [63:0] placed;
  logic [5:0] check;

  // Place data bits
  for (genvar position = 0; position < 64; position++) begin : g_place
    if ((position & (position - 1)) != 0) begin : g_data
      assign placed[position] = data[position - 1 - $clog2(position)];
    end else begin : g_hole
      assign placed[position] = 1'b0;
    end
  end

  // Compute check bits over the positions that have their bit set
  for (genvar index = 0; index < 6; index++) begin : g_check
    logic [63:0] covered;
    for (genvar position = 0; position < 64; position++) begin : g_cover
      assign covered[position] = ((position >> index) & 1) == 1 ? placed[position] : 1'b0;
    end
    assign check[index] = ^covered;
  end

  // Assemble with overall even parity in bit 0
  always_comb begin
    codeword = placed;
    for (int index = 0; index < 6; index++) begin
      codeword[1 << index] = check[index];
    end
    codeword[0] = ^codeword[63:1];
  end

endmodule
