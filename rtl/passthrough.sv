// Mesh bus pass-through
module passthrough #(
  parameter int WIDTH = 288
) (
  input  logic clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] entry_stage;

  // Keep both stages free of reset and enable
  always_ff @(posedge clk) begin
    entry_stage <= data_in;
    data_out <= entry_stage;
  end

endmodule
