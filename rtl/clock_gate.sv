// Clock gate wrapper
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // Run the clock through reset so gated flops see it
  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
