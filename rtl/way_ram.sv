// Directory way SRAM wrapper
module way_ram (
  input  logic clk,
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
  // carries the bank's read request for this check only. Checking starts at the first
  // idle edge, which reset brings, because state before reset is arbitrary.
`ifndef SYNTHESIS
  logic checking;

  initial begin
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b0 && read_in === 1'b0) begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) checking |-> !(read_in === 1'b1 && we_in === 1'b1))
    else $error("way_ram: read and write requested on one edge");
`endif

endmodule
