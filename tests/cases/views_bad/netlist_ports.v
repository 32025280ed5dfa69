module katydidon (clk,
    debug_out);
 input clk;
 output debug_out;

 wire net1;

 sg13g2_IOPadIn u_pad_clk (.pad(clk),
    .p2c(net1));
 sg13g2_IOPadOut16mA u_pad_debug_out (.c2p(net1),
    .pad(debug_out));
endmodule
