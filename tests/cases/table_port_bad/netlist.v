// Parameter table macro driven by a register that rst_n clears directly.
module katydidon (clk, rst_n, test_mode, scan_en, enable);
    input clk;
    input rst_n;
    input test_mode;
    input scan_en;
    input enable;

    wire access;
    wire high;
    wire [63:0] dout;

    sg13g2_tiehi tie (.L_HI(high));

    sg13g2_dfrbpq_1 \u_core.u_regs.param_pending$_DFF_PN0_  (
        .CLK(clk),
        .D(enable),
        .RESET_B(rst_n),
        .Q(access)
    );

    RM_IHPSG13_1P_1024x64_c2_bm_bist \u_core.u_param_ram.u_macro  (
        .A_CLK(clk),
        .A_MEN(access),
        .A_WEN(access),
        .A_REN(access),
        .A_ADDR({10{access}}),
        .A_DIN({64{access}}),
        .A_DLY(high),
        .A_DOUT(dout),
        .A_BM({64{high}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(test_mode),
        .A_BIST_MEN(test_mode),
        .A_BIST_WEN(test_mode),
        .A_BIST_REN(test_mode),
        .A_BIST_ADDR({10{test_mode}}),
        .A_BIST_DIN({64{test_mode}}),
        .A_BIST_BM({64{test_mode}})
    );
endmodule
