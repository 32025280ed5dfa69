set_thread_count 8

# LIBERTY BY CORNER
# The same views as sign-off reads: the platform's standard cell Liberty (an earlier revision than
# the kit's, with other delays), and the kit's SRAM and pad Liberty. The platform's copy of the
# 1024x64 SRAM view differs from the kit's only in a max_capacitance written as a quoted string,
# which reads as zero.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
