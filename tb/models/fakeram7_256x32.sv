// Behavioural model of the 256x32 single-port SRAM
module fakeram7_256x32 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  always_ff @(posedge clk) begin
    // Write the whole word
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if ($isunknown(addr_in)) begin
        $error("fakeram7_256x32: write with unknown address");
      end else begin
        memory[addr_in] <= wd_in;
      end
    end

    // Read on the same edge, unknown if any control is unknown
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if ($isunknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else if ($isunknown(ce_in) || (ce_in === 1'b1 && $isunknown(we_in))) begin
      rd_out <= 'x;
    end
  end

endmodule
