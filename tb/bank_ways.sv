// Bank width for the ways runs
module bank_ways #(
  parameter int WAYS = 8
);

  // Set the width of every bank
  // The top passes no parameter to its banks, so the width reaches them by
  // hierarchical defparam from this second top.
  defparam fisher_dir_tb.dut.u_bank0.WAYS = WAYS;
  defparam fisher_dir_tb.dut.u_bank1.WAYS = WAYS;
  defparam fisher_dir_tb.dut.u_bank2.WAYS = WAYS;
  defparam fisher_dir_tb.dut.u_bank3.WAYS = WAYS;

  // Check that every bank took it
  initial begin
    if (fisher_dir_tb.dut.u_bank0.WAYS != WAYS || fisher_dir_tb.dut.u_bank1.WAYS != WAYS ||
        fisher_dir_tb.dut.u_bank2.WAYS != WAYS || fisher_dir_tb.dut.u_bank3.WAYS != WAYS) begin
      $fatal(1, "bank_ways: a bank did not take %0d ways", WAYS);
    end
    $display("bank_ways: %0d ways in every bank", WAYS);
  end

endmodule
