// Entry codeword data extraction
module bank_ecc_unpack (
  // Check bit positions carry no data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] codeword,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [56:0] data
);

  // Take data bits from the positions that are not powers of two
  for (genvar position = 3; position < 64; position++) begin : g_data
    if ((position & (position - 1)) != 0) begin : g_take
      assign data[position - 1 - $clog2(position)] = codeword[position];
    end
  end

endmodule
