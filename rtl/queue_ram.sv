// Queue SRAM wrapper, 128 x 64 two-port
module queue_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

`ifndef SYNTHESIS
  // Check that no edge reads the word it writes, because the macro leaves that read undefined
  // rst_n serves this check only. The controls are arbitrary until reset has acted, so the
  // check starts after reset has been low for four cycles.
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

  always @(posedge clk) begin
    if (checking && rst_n === 1'b1 && read_enable === 1'b1 && write_enable === 1'b1 && read_address == write_address) begin
      $error("queue_ram: read and write of address %0d on one edge", read_address);
    end
  end
`endif

endmodule
