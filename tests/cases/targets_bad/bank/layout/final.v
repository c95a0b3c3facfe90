// Directory bank with three SLVT cells of four
module dir_bank (clk,
    ready);
 input clk;
 output ready;

 wire net0;
 wire net1;
 wire net2;

 TIEHIx1_ASAP7_75t_R tie (.H(net0));
 BUFx2_ASAP7_75t_SL buffer0 (.A(net0),
    .Y(net1));
 BUFx2_ASAP7_75t_SL buffer1 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_SL buffer2 (.A(net2),
    .Y(ready));
 TAPCELL_ASAP7_75t_R tap0 ();
endmodule
