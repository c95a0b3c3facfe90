// Thermal and droop sensor black box
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module thermal_droop_sensor (
  input  logic clk,
  input  logic sample,
  output logic [9:0] temp,
  output logic [7:0] droop,
  output logic valid
);
endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
