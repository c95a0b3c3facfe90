// Behavioural model of the 256x32 single-port SRAM

// Backdoor bit flips
// A testbench sets address and mask and then advances serial. Every instance applies the flip
// to its own array at its next clock edge, so that the request needs no instance name, which a
// flattened netlist would change. The package shares this file with the model, because the
// sign-off configurations name this file alone as the model.
/* verilator lint_off DECLFILENAME */
package fakeram7_256x32_backdoor;

  // Flips requested since time zero, and the last one
  int unsigned serial = 0;
  bit [7:0] address = '0;
  bit [31:0] mask = '0;

  function automatic void flip(bit [7:0] word_address, bit [31:0] bits);
    address = word_address;
    mask = bits;
    serial++;
  endfunction

endpackage
/* verilator lint_on DECLFILENAME */

module fakeram7_256x32 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // Flips applied by this instance
  // It starts at whatever value the simulator gives it. A first edge that differs from serial
  // then applies the package's initial mask, which is zero and changes nothing.
  int unsigned flips_served;

  always_ff @(posedge clk) begin
    // Apply a backdoor flip
    // A write to the same word on this edge takes precedence.
    if (flips_served != fakeram7_256x32_backdoor::serial) begin
      memory[fakeram7_256x32_backdoor::address] <= memory[fakeram7_256x32_backdoor::address] ^
                                                   fakeram7_256x32_backdoor::mask;
      flips_served <= fakeram7_256x32_backdoor::serial;
    end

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
