# CORE AND DIE
# The side is the 52% square of the placed design, rounded down to a multiple of 30.24 um, which
# holds whole sites and rows. Run 07 placed 501,849 um2 of standard cells beside 1,460,798 um2 of
# macros: 1,962,647 um2 at 52% is a square of 1942.8 um, so the side is 64 steps.
set core_side   1935.36
set bond_band   140.0
set pad_depth   180.0
set core_offset 362.88   ;# bond band, pads and a 42.88 um band for the core ring, on the site grid
set die_side    [expr {$core_side + 2 * $core_offset}]
set site_width  0.48
set row_height  3.78

# MACROS
# The north and south rows stand one band in from the core edge. The band carries the pad nets
# and the port registers. At the west and east edges the macros stand nearly flush, since the pad
# nets there enter between the rows.
set macro_band 60.0
set side_margin 4.8
set macro_halo 40.0
set keepout_gap 20.0   ;# between a north row macro and the keep-out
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

# The keep-out is a fifth of the core side, rounded up to whole steps of 30.24 um so that its
# edges lie on site and row boundaries: no row is cut through the middle, and the Metal1 rails it
# cuts end on the 5 nm manufacturing grid.
set keepout_side [snap_up [expr {$core_side / 5.0}] 30.24]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower left corner of each placed macro in core coordinates, and the side its pin edge faces.
# The north row faces the rate channel. u_spacing_ram and u_link_ram in the centre row and the
# south row face the scheduler channel between them.
proc macro_plan {} {
    global core_side macro_band side_margin keepout_side keepout_gap site_width row_height
    lassign [macro_size u_core.u_param_ram.u_macro] param_width param_height
    lassign [macro_size u_core.u_rate_ram.u_macro] two_port_width two_port_height
    lassign [macro_size u_core.u_link_ram.u_macro] link_width link_height

    set top [expr {$core_side - $macro_band}]
    set bottom [snap_up $macro_band $row_height]
    set centre_y [snap_down [expr {($core_side - $two_port_height) / 2}] $row_height]
    set east_x [snap_down [expr {$core_side - $side_margin - $link_width}] $site_width]
    set rate_x [snap_down [expr {$core_side - $keepout_side - $keepout_gap - $two_port_width}] $site_width]
    set spacing_x [snap_down [expr {($east_x - $two_port_width) / 2}] $site_width]
    set slot_x [snap_up [expr {$side_margin + $two_port_width + 70.0}] $site_width]

    return [list \
        u_core.u_param_ram.u_macro $side_margin [snap_down [expr {$top - $param_height}] $row_height] down \
        u_core.u_rate_ram.u_macro $rate_x [snap_down [expr {$top - $two_port_height}] $row_height] down \
        u_core.u_spacing_ram.u_macro $spacing_x $centre_y down \
        u_core.u_link_ram.u_macro $east_x $centre_y down \
        u_core.u_arrival_ram.u_macro $side_margin $bottom up \
        u_core.u_slot_ram.u_macro $slot_x $bottom up]
}
