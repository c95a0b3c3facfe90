// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first_stage;

  // Sample the reset like data because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= rst_async_n;
    rst_sync_n <= first_stage;
  end

endmodule
