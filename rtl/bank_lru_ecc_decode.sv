// Pseudo-LRU SEC-DED decoder (12,7)
module bank_lru_ecc_decode (
  input  logic [11:0] codeword,
  output logic [6:0] data,
  output logic uncorrectable
);

  logic [3:0] syndrome;
  logic parity;

  // Compute syndrome and overall parity
  for (genvar index = 0; index < 4; index++) begin : g_syndrome
    logic [11:0] covered;
    for (genvar position = 0; position < 12; position++) begin : g_cover
      assign covered[position] = ((position >> index) & 1) == 1 ? codeword[position] : 1'b0;
    end
    assign syndrome[index] = ^covered;
  end
  assign parity = ^codeword;

  // Classify
  // A syndrome past bit 11 points outside the word, so it counts as uncorrectable.
  assign uncorrectable = parity ? syndrome > 4'd11 : syndrome != 4'd0;

  // Correct data bits, all zeros when uncorrectable
  for (genvar position = 3; position < 12; position++) begin : g_data
    if ((position & (position - 1)) != 0) begin : g_take
      assign data[position - 1 - $clog2(position)] = (codeword[position] ^ (parity && syndrome == 4'(position))) && !uncorrectable;
    end
  end

endmodule
