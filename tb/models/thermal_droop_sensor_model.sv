// Thermal and droop sensor behavioural model
module thermal_droop_sensor (
  input  logic clk,
  input  logic sample,
  output logic [9:0] temp,
  output logic [7:0] droop,
  output logic valid
);

  import sensor_model_pkg::*;

  logic [7:0] history = '0;
  logic [7:0] next_history;

  initial begin
    temp = 'x;
    droop = 'x;
    valid = 1'b0;
  end

  assign next_history = {history[6:0], sample === 1'b1};

  // Answer each strobe after the set delay with valid high for one cycle
  // Drive unknown codes between answers, since the data sheet defines them only with valid.
  always @(posedge clk) begin
    history <= next_history;
    if (sample === 1'b1) begin
      samples_seen = samples_seen + 1;
    end
    if (next_history[(answer_delay - 1) % 8]) begin
      valid <= 1'b1;
      temp <= temp_code;
      droop <= droop_code;
    end else begin
      valid <= 1'b0;
      temp <= 'x;
      droop <= 'x;
    end
  end

endmodule
