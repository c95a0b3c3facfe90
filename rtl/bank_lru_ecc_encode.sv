// Pseudo-LRU SEC-DED encoder (12,7)
module bank_lru_ecc_encode (
  input  logic [6:0] data,
  output logic [11:0] codeword
);

  logic [11:0] placed;
  logic [3:0] check;

  // Place data bits
  for (genvar position = 0; position < 12; position++) begin : g_place
    if ((position & (position - 1)) != 0) begin : g_data
      assign placed[position] = data[position - 1 - $clog2(position)];
    end else begin : g_hole
      assign placed[position] = 1'b0;
    end
  end

  // Compute check bits
  for (genvar index = 0; index < 4; index++) begin : g_check
    logic [11:0] covered;
    for (genvar position = 0; position < 12; position++) begin : g_cover
      assign covered[position] = ((position >> index) & 1) == 1 ? placed[position] : 1'b0;
    end
    assign check[index] = ^covered;
  end

  // Assemble with overall even parity in bit 0
  always_comb begin
    codeword = placed;
    for (int index = 0; index < 4; index++) begin
      codeword[1 << index] = check[index];
    end
    codeword[0] = ^codeword[11:1];
  end

endmodule
