// Slice top with pass-through faults and SLVT cells only
module fisher_dir (clk,
    scan_out,
    pt_w2e_in,
    pt_w2e_out,
    pt_e2w_in,
    pt_e2w_out);
 input clk;
 output [0:0] scan_out;
 input [287:0] pt_w2e_in;
 output [287:0] pt_w2e_out;
 input [287:0] pt_e2w_in;
 output [287:0] pt_e2w_out;

 wire net0_in;
 wire net0_first;
 wire net1_first;
 wire net1_second;
 wire net2_first;
 wire net3_first;
 wire net3_gated;
 wire net4_first;
 wire net4_second;
 wire net5_clock;
 wire net5_first;

 // Bit 0: two stages behind a buffer, the second ending a scan chain
 BUFx2_ASAP7_75t_SL input0 (.A(pt_w2e_in[0]),
    .Y(net0_in));
 SDFHx1_ASAP7_75t_SL \stage0_first$_DFF_P_  (.CLK(clk),
    .D(net0_in),
    .SE(1'b0),
    .SI(1'b0),
    .QN(net0_first));
 SDFHx1_ASAP7_75t_SL \stage0_second$_DFF_P_  (.CLK(clk),
    .D(net0_first),
    .SE(1'b0),
    .SI(1'b0),
    .QN(pt_w2e_out[0]));
 BUFx2_ASAP7_75t_SL scan_output0 (.A(pt_w2e_out[0]),
    .Y(scan_out[0]));

 // Bit 1: a third stage
 SDFHx1_ASAP7_75t_SL \stage1_first$_DFF_P_  (.CLK(clk),
    .D(pt_w2e_in[1]),
    .SE(1'b0),
    .SI(1'b0),
    .QN(net1_first));
 SDFHx1_ASAP7_75t_SL \stage1_second$_DFF_P_  (.CLK(clk),
    .D(net1_first),
    .SE(1'b0),
    .SI(1'b0),
    .QN(net1_second));
 SDFHx1_ASAP7_75t_SL \stage1_third$_DFF_P_  (.CLK(clk),
    .D(net1_second),
    .SE(1'b0),
    .SI(1'b0),
    .QN(pt_w2e_out[1]));

 // Bit 2: one stage and an inverter
 SDFHx1_ASAP7_75t_SL \stage2_first$_DFF_P_  (.CLK(clk),
    .D(pt_w2e_in[2]),
    .SE(1'b0),
    .SI(1'b0),
    .QN(net2_first));
 INVx1_ASAP7_75t_SL output2 (.A(net2_first),
    .Y(pt_w2e_out[2]));

 // Bit 3: a gate between the stages
 SDFHx1_ASAP7_75t_SL \stage3_first$_DFF_P_  (.CLK(clk),
    .D(pt_w2e_in[3]),
    .SE(1'b0),
    .SI(1'b0),
    .QN(net3_first));
 AND2x2_ASAP7_75t_SL gate3 (.A(net3_first),
    .B(pt_w2e_in[3]),
    .Y(net3_gated));
 SDFHx1_ASAP7_75t_SL \stage3_second$_DFF_P_  (.CLK(clk),
    .D(net3_gated),
    .SE(1'b0),
    .SI(1'b0),
    .QN(pt_w2e_out[3]));

 // Bit 4: two stages and one inverter
 SDFHx1_ASAP7_75t_SL \stage4_first$_DFF_P_  (.CLK(clk),
    .D(pt_w2e_in[4]),
    .SE(1'b0),
    .SI(1'b0),
    .QN(net4_first));
 SDFHx1_ASAP7_75t_SL \stage4_second$_DFF_P_  (.CLK(clk),
    .D(net4_first),
    .SE(1'b0),
    .SI(1'b0),
    .QN(net4_second));
 INVx1_ASAP7_75t_SL output4 (.A(net4_second),
    .Y(pt_w2e_out[4]));

 // Bit 5: the first stage behind a clock gate
 ICGx1_ASAP7_75t_SL clock_gate5 (.CLK(clk),
    .ENA(pt_w2e_in[6]),
    .SE(1'b0),
    .GCLK(net5_clock));
 SDFHx1_ASAP7_75t_SL \stage5_first$_DFF_P_  (.CLK(net5_clock),
    .D(pt_w2e_in[5]),
    .SE(1'b0),
    .SI(1'b0),
    .QN(net5_first));
 SDFHx1_ASAP7_75t_SL \stage5_second$_DFF_P_  (.CLK(clk),
    .D(net5_first),
    .SE(1'b0),
    .SI(1'b0),
    .QN(pt_w2e_out[5]));
endmodule
