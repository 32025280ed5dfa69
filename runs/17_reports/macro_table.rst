============================  ================================  ==================  =================================  =======
instance                      master                            MBIST through SPI   worst DOUT to flop (um, limit 75)  verdict
============================  ================================  ==================  =================================  =======
u_core.u_arrival_ram.u_macro  RM_IHPSG13_2P_1024x32_c2_bm_bist  PASS (4 of 4 runs)  15.4                               PASS
u_core.u_link_ram.u_macro     RM_IHPSG13_1P_1024x32_c2_bm_bist  PASS (4 of 4 runs)  18.8                               PASS
u_core.u_param_ram.u_macro    RM_IHPSG13_1P_1024x64_c2_bm_bist  PASS (4 of 4 runs)  18.8                               PASS
u_core.u_rate_ram.u_macro     RM_IHPSG13_2P_1024x32_c2_bm_bist  PASS (4 of 4 runs)  15.2                               PASS
u_core.u_slot_ram.u_macro     RM_IHPSG13_2P_1024x32_c2_bm_bist  PASS (4 of 4 runs)  15.4                               PASS
u_core.u_spacing_ram.u_macro  RM_IHPSG13_2P_1024x32_c2_bm_bist  PASS (4 of 4 runs)  15.7                               PASS
============================  ================================  ==================  =================================  =======
