// Entry SEC-DED decoder (64,57)
module bank_ecc_decode (
  input  logic [63:0] codeword,
  output logic [63:0] corrected,
  output logic [56:0] data,
  output logic single_error,
  output logic double_error
);

  logic [5:0] syndrome;
  logic parity;

  // Compute syndrome and overall parity in parallel
  for (genvar index = 0; index < 6; index++) begin : g_syndrome
    logic [63:0] covered;
    for (genvar position = 0; position < 64; position++) begin : g_cover
      assign covered[position] = ((position >> index) & 1) == 1 ? codeword[position] : 1'b0;
    end
    assign syndrome[index] = ^covered;
  end
  assign parity = ^codeword;

  // Classify
  // Odd parity is one flipped bit at the syndrome position, bit 0 when the syndrome is zero.
  assign single_error = parity;
  assign double_error = !parity && syndrome != 6'd0;

  // Correct
  assign corrected = codeword ^ (parity ? 64'd1 << syndrome : 64'd0);

  bank_ecc_unpack u_unpack (
    .codeword(corrected),
    .data(data)
  );

endmodule
