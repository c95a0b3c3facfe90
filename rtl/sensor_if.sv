// Thermal and droop sensor interface
module sensor_if (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] interval,
  input  logic interval_write,
  output logic sample,
  input  logic [9:0] temp,
  input  logic [7:0] droop,
  input  logic valid,
  output logic sample_valid,
  output logic [9:0] sample_temp,
  output logic [7:0] sample_droop
);

  logic [15:0] count;
  logic [16:0] elapsed;

  // Count cycles since the last sample
  assign elapsed = {1'b0, count} + 17'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || interval_write || interval == 16'd0) begin
      count <= '0;
      sample <= 1'b0;
    end else if (elapsed >= {1'b0, interval}) begin
      count <= '0;
      sample <= 1'b1;
    end else begin
      count <= elapsed[15:0];
      sample <= 1'b0;
    end
  end

  // Register the sensor outputs beside its pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_temp <= '0;
      sample_droop <= '0;
    end else begin
      sample_valid <= valid;
      sample_temp <= temp;
      sample_droop <= droop;
    end
  end

endmodule
