// Fisher-DIR hand-off: final netlist of dir_bank after ECO 1 with its scan chains stitched
// Run: handoff-check case, a good ECO netlist beside planted faults
// Commit: none, written by hand as a test input
// Note: ECO 1 view of the routed bank of release 1.0.1, which writes every corrected way back on every lookup
module dir_bank (clk, scan_in, scan_out);
  input clk;
  input scan_in;
  output scan_out;
  SDFHx1_ASAP7_75t_R chain_flop (.CLK(clk), .D(1'b0), .SE(1'b1), .SI(scan_in), .QN(scan_out));
endmodule
