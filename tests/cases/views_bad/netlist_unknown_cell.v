module katydidon (clk,
    irq);
 input clk;
 output irq;

 wire net1;

 sg13g2_IOPadIn u_pad_clk (.pad(clk),
    .p2c(net1));
 sg13g2_dfrbpq_9 u_flop (.CLK(net1),
    .D(net1),
    .Q(irq));
endmodule
