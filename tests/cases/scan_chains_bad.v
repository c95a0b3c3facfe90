// Stitched scan netlist for the scan shift check, with one fault in each chain
module scan_case_part (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire f0_qn;
 wire f1_qn;
 wire f2_qn;
 wire f3_qn;
 wire f4_qn;
 wire n_nand;
 wire \clknet_0/clk ;
 wire \clknet_1/clk ;
 wire \clknet_2/clk ;
 wire scan_in_buffered;
 wire scan_link_hold;

 SDFHx1_ASAP7_75t_R \u_state/flop[0]$_DFF_P_  (.CLK(clk),
    .D(data_in[0]),
    .QN(f0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 // Fault: a falling-edge flop in a rising-edge chain
 SDFLx1_ASAP7_75t_L \u_state/flop[1]$_DFF_P_  (.CLK(clk),
    .D(n_nand),
    .QN(f1_qn),
    .SE(scan_en),
    .SI(f0_qn));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(\clknet_0/clk ));
 BUFx4_ASAP7_75t_R clkbuf_1_clk (.A(\clknet_0/clk ),
    .Y(\clknet_1/clk ));
 BUFx4_ASAP7_75t_SL clkbuf_2_clk (.A(\clknet_1/clk ),
    .Y(\clknet_2/clk ));
 SDFHx2_ASAP7_75t_R \u_state/flop[2]$_DFF_P_  (.CLK(\clknet_2/clk ),
    .D(f1_qn),
    .QN(f2_qn),
    .SE(scan_en),
    .SI(f1_qn));
 NAND2xp5_ASAP7_75t_R _10_ (.A(f0_qn),
    .B(data_in[1]),
    .Y(n_nand));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(scan_in_buffered));
 // Fault: chain 1 is missing, cut off from both of its ports
 SDFHx1_ASAP7_75t_SL \u_count/flop[0]$_DFF_P_  (.CLK(clk),
    .D(data_in[1]),
    .QN(f3_qn),
    .SE(scan_en),
    .SI(1'b0));
 HB1xp67_ASAP7_75t_R hold2 (.A(f3_qn),
    .Y(scan_link_hold));
 SDFHx1_ASAP7_75t_R \u_count/flop[1]$_DFF_P_  (.CLK(clk),
    .D(f3_qn),
    .QN(f4_qn),
    .SE(scan_en),
    .SI(scan_link_hold));
 AND2x2_ASAP7_75t_R _11_ (.A(f2_qn),
    .B(f4_qn),
    .Y(data_out));
 assign scan_out[0] = f2_qn;
 assign scan_out[1] = 1'b0;
endmodule

module scan_case (clk,
    pclk,
    rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input rst_n;
 input scan_en;
 input [3:0] data_in;
 output [1:0] data_out;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire t0_qn;
 wire t1_qn;
 wire t2_qn;
 wire t3_qn;
 wire t4_qn;
 wire t5_qn;
 wire t6_qn;
 wire t7_qn;
 wire t8_qn;
 wire p0_qn;
 wire p1_qn;
 wire p2_qn;
 wire n_and;
 wire gated_clk;
 wire inverted_link;
 wire \pclknet_0/pclk ;
 wire net5;
 wire [1:0] memory_out;
 wire scan_in_2;

 BUFx2_ASAP7_75t_R input2 (.A(scan_in[2]),
    .Y(scan_in_2));
 scan_case_part u_part0 (.clk(clk),
    .scan_en(scan_en),
    .data_in(data_in[1:0]),
    .data_out(data_out[0]),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]));
 scan_case_part u_part1 (.clk(clk),
    .scan_en(scan_en),
    .data_in(data_in[3:2]),
    .data_out(data_out[1]),
    .scan_in({scan_in[3], scan_in_2}),
    .scan_out(scan_out[3:2]));

 SDFHx1_ASAP7_75t_R \u_top/t[0]$_DFF_P_  (.CLK(clk),
    .D(data_in[0]),
    .QN(t0_qn),
    .SE(scan_en),
    .SI(scan_in[4]));
 AND2x2_ASAP7_75t_R _20_ (.A(rst_n),
    .B(t0_qn),
    .Y(n_and));
 SDFHx1_ASAP7_75t_R \u_top/t[1]$_DFF_P_  (.CLK(clk),
    .D(n_and),
    .QN(t1_qn),
    .SE(scan_en),
    .SI(t0_qn));
 ICGx1_ASAP7_75t_R \u_top/u_gate/u_icg  (.CLK(clk),
    .ENA(t0_qn),
    .SE(scan_en),
    .GCLK(gated_clk));
 // Fault: broken link, scan input tied low
 SDFHx1_ASAP7_75t_R \u_top/t[2]$_DFF_P_  (.CLK(gated_clk),
    .D(memory_out[0]),
    .QN(t2_qn),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_top/t[3]$_DFF_P_  (.CLK(gated_clk),
    .D(memory_out[1]),
    .QN(t3_qn),
    .SE(scan_en),
    .SI(t2_qn));
 scan_case_memory u_memory (.clk(clk),
    .addr_in({t1_qn, t0_qn}),
    .rd_out(memory_out));

 SDFHx1_ASAP7_75t_R \u_top/t[4]$_DFF_P_  (.CLK(clk),
    .D(t3_qn),
    .QN(t4_qn),
    .SE(scan_en),
    .SI(scan_in[5]));
 INVx1_ASAP7_75t_R _21_ (.A(t4_qn),
    .Y(inverted_link));
 // Fault: inverted link, one inverter between two flops
 SDFHx1_ASAP7_75t_R \u_top/t[5]$_DFF_P_  (.CLK(clk),
    .D(t4_qn),
    .QN(t5_qn),
    .SE(scan_en),
    .SI(inverted_link));
 SDFHx1_ASAP7_75t_R \u_top/t[6]$_DFF_P_  (.CLK(clk),
    .D(t5_qn),
    .QN(t6_qn),
    .SE(scan_en),
    .SI(t5_qn));
 BUFx2_ASAP7_75t_R output5 (.A(t6_qn),
    .Y(net5));

 SDFHx1_ASAP7_75t_SL \u_top/t[7]$_DFF_P_  (.CLK(clk),
    .D(t6_qn),
    .QN(t7_qn),
    .SE(scan_en),
    .SI(scan_in[7]));
 // Fault: scan enable tied low, so the flop loads functional data
 SDFHx1_ASAP7_75t_R \u_top/t[8]$_DFF_P_  (.CLK(clk),
    .D(n_and),
    .QN(t8_qn),
    .SE(1'b0),
    .SI(t7_qn));

 BUFx4_ASAP7_75t_R clkbuf_0_pclk (.A(pclk),
    .Y(\pclknet_0/pclk ));
 SDFHx1_ASAP7_75t_R \u_apb/p[0]$_DFF_P_  (.CLK(\pclknet_0/pclk ),
    .D(t6_qn),
    .QN(p0_qn),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_apb/p[1]$_DFF_P_  (.CLK(\pclknet_0/pclk ),
    .D(p0_qn),
    .QN(p1_qn),
    .SE(scan_en),
    .SI(p0_qn));
 // Fault: one flop more than the stitch report gives
 SDFHx1_ASAP7_75t_R \u_apb/p[2]$_DFF_P_  (.CLK(\pclknet_0/pclk ),
    .D(p1_qn),
    .QN(p2_qn),
    .SE(scan_en),
    .SI(p1_qn));

 assign scan_out[4] = t3_qn;
 assign scan_out[5] = net5;
 assign scan_out[6] = p2_qn;
 assign scan_out[7] = t8_qn;
endmodule
