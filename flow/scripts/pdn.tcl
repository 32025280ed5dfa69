source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/2_4_scan.odb

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {u_core\..*\.u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {u_core\..*\.u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {u_core\..*\.u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by side for over
# 50 um, so the 10 um ring keeps 6 um between its nets and the straps stay at 5 um.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 6.0 \
    -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 stripes. Metal5 straps cross them
# at a 24 um pitch, so a VDD strap also lands on the short VDD! stripes at the pin edge. The straps
# stay inside the macro outline: where they ran over its edge, their TopVia1 cuts overlapped the
# core grid's stacked vias on the rails beside the macro.
define_pdn_grid -name sram_grid -macro -halo 0 \
    -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECK
# Every supply pin of every cell, pad and macro must be on a supply net, and each supply net must
# be one connected grid, or the stage fails. CASE names a script that breaks a connection, to show
# that the check fails.
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "UNCONNECTED [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are on no net"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/2_5_pdn.odb
