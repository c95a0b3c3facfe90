// Directory way SRAM wrapper
module way_ram (
  input  logic clk,
  input  logic rst_n,
  input  logic ce_in,
  input  logic we_in,
  input  logic read_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

  // Catch a read on a write edge
  // The macro has one port, so ce_in and we_in alone cannot show the conflict. read_in
  // carries the bank's read request and rst_n the bank's reset, for this check only.
  // Checking starts after reset has been low for four cycles, because state before it
  // is arbitrary and a synchronizer can glitch low from a random start.
`ifndef SYNTHESIS
  logic [1:0] reset_cycles;
  logic checking;

  initial begin
    reset_cycles = 2'd0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) checking && rst_n === 1'b1 |-> !(read_in === 1'b1 && we_in === 1'b1))
    else $error("way_ram: read and write requested on one edge");
`endif

endmodule
