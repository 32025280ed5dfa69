# CORE AND DIE
# The side is the larger of two squares, fixed from the first synthesis of the full RTL so that
# later changes to the logic do not move the pad ring or the macros:
#   52% of 358,674 um2 of cells (23,826 after ABC buffers) and 1,460,798 um2 of macros gives 1870.6 um,
#   the macro rows with their 60 um bands and channels need 2026 um (the south row binds).
# It is a multiple of 30.24 um, which holds whole sites and rows.
set core_side   2026.08
set bond_band   140.0
set pad_depth   180.0
set core_offset 362.88   ;# bond band, pads and a 42.88 um band for the core ring, on the site grid
set die_side    [expr {$core_side + 2 * $core_offset}]
set site_width  0.48
set row_height  3.78

# MACROS
# Macros stand one band in from the core edges. The band carries the pad nets and the port registers.
set macro_band 60.0
set macro_halo 40.0
set keepout_gap 20.0   ;# between u_rate_ram and the keep-out
# The row ends keep clear of each macro's drawn edge, which lies 0.225 um outside its LEF outline.
# Rails that ran to the outline broke Metal1 spacing against the SRAM's own Metal1, and cells that
# abutted its pin edge broke the NWell and pSD spacing to the SRAM's devices. One row (cut at 3 um)
# is left free above or below a macro, and 2.5 um beside it, so that fill cells keep the 1.8 um of
# PWell (NW.b1) to the SRAM's NWell at its corners.
set macro_row_gap_x 2.5
set macro_row_gap_y 3.0

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# The keep-out is a fifth of the core side, rounded up to whole sites so that the Metal1 rails it
# cuts end on the 5 nm manufacturing grid (405.216 um would leave them off it).
set keepout_side [snap_up [expr {$core_side / 5.0}] $site_width]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower left corner of each placed macro in core coordinates, and the side its pin edge faces. The
# north row and u_spacing_ram face the rate and scheduler channels below them, the south row faces up.
proc macro_plan {} {
    global core_side macro_band keepout_side keepout_gap site_width row_height
    lassign [macro_size u_core.u_param_ram.u_macro] param_width param_height
    lassign [macro_size u_core.u_rate_ram.u_macro] rate_width rate_height
    lassign [macro_size u_core.u_spacing_ram.u_macro] spacing_width spacing_height
    lassign [macro_size u_core.u_arrival_ram.u_macro] arrival_width arrival_height
    lassign [macro_size u_core.u_slot_ram.u_macro] slot_width slot_height
    lassign [macro_size u_core.u_link_ram.u_macro] link_width link_height

    set top [expr {$core_side - $macro_band}]
    set bottom [snap_up $macro_band $row_height]
    set link_x [snap_down [expr {$core_side - $macro_band - $link_width}] $site_width]
    set slot_x [snap_down [expr {($macro_band + $arrival_width + $link_x - $slot_width) / 2}] $site_width]
    set rate_x [snap_down [expr {$core_side - $keepout_side - $keepout_gap - $rate_width}] $site_width]

    return [list \
        u_core.u_param_ram.u_macro $macro_band [snap_down [expr {$top - $param_height}] $row_height] down \
        u_core.u_rate_ram.u_macro $rate_x [snap_down [expr {$top - $rate_height}] $row_height] down \
        u_core.u_spacing_ram.u_macro [snap_down [expr {($core_side - $spacing_width) / 2}] $site_width] \
            [snap_down [expr {($core_side - $spacing_height) / 2}] $row_height] down \
        u_core.u_arrival_ram.u_macro $macro_band $bottom up \
        u_core.u_slot_ram.u_macro $slot_x $bottom up \
        u_core.u_link_ram.u_macro $link_x $bottom up]
}
