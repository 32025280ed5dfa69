module katydidon (clk);
 input clk;

 RM_IHPSG13_1P_1024x64_c2_bm_bist \u_core.u_param_ram.u_macro  (.A_CLK(clk));
 RM_IHPSG13_1P_1024x32_c2_bm_bist \u_core.u_link_ram.u_macro  (.A_CLK(clk));
 RM_IHPSG13_2P_1024x32_c2_bm_bist \u_core.u_rate_ram.u_macro  (.A_CLK(clk));
 RM_IHPSG13_2P_1024x32_c2_bm_bist \u_core.u_spacing_ram.u_macro  (.A_CLK(clk));
 RM_IHPSG13_2P_1024x32_c2_bm_bist \u_core.u_arrival_ram.u_macro  (.A_CLK(clk));
 RM_IHPSG13_2P_1024x32_c2_bm_bist \u_core.u_slot_ram.u_macro  (.A_CLK(clk));
endmodule
