# LIBERTY OF ONE CORNER
# A session holds one corner only. With two corners loaded, write_timing_model gives every model the
# operating conditions of the first corner's libraries (nom_voltage, nom_temperature).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner $::env(CORNER)
set corner_files {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
    puts "FAIL no Liberty set for corner $corner"
    exit 1
}
lassign [dict get $corner_files $corner] cells pads sram_corner

# The platform's standard cell views are the ones sign-off times with. The SRAM views come from the
# kit, since the platform's 1024x64 view reads its max_capacitance as zero.
read_liberty $platform_lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
