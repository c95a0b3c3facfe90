// Directory bank reset sweep
module bank_sweep (
  input  logic clk,
  input  logic reset,
  output logic active,
  output logic write,
  output logic [7:0] set,
  output logic ready
);

  logic phase;
  logic [1:0] settle;

  // Write one set every second cycle
  assign write = active && phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b1;
      phase <= 1'b0;
      set <= 8'd0;
    end else if (active) begin
      phase <= !phase;
      if (phase) begin
        set <= set + 8'd1;
        active <= set != 8'd255;
      end
    end
  end

  // Raise ready on the fourth edge after the last write
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= 2'd0;
      ready <= 1'b0;
    end else if (!active && !ready) begin
      settle <= settle + 2'd1;
      ready <= settle == 2'd3;
    end
  end

endmodule
