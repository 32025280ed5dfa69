source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/geometry.tcl
read_db $::env(BUILD_DIR)/1_synth.odb
set block [ord::get_db_block]

# ABC BUFFERS
remove_buffers

# CELL COUNT
set target_utilization 0.52
set logic_cells 0
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        incr logic_cells
        set logic_area [expr {$logic_area + $area}]
    }
}
file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/synth_cells.txt w]
puts $report [format "standard cells          %d" $logic_cells]
puts $report [format "standard cell area      %.0f um2" $logic_area]
puts $report [format "macro area              %.0f um2" $macro_area]
puts $report [format "square core at 52%%      %.1f um" [expr {sqrt(($logic_area + $macro_area) / $target_utilization)}]]
puts $report [format "core side used          %.2f um" $core_side]
puts $report [format "utilization at that side %.3f" [expr {($logic_area + $macro_area) / ($core_side * $core_side)}]]
close $report

# CORE AND DIE
set core_top [expr {$core_offset + $core_side}]
initialize_floorplan -site CoreSite \
    -die_area "0 0 $die_side $die_side" \
    -core_area "$core_offset $core_offset $core_top $core_top"

# TRACKS
# Pitches follow the cell pin grid (0.48 um across, 0.42 um up), not the platform's defaults.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $bond_band

# A signal pad is found from the top port on its pad pin.
proc pad_of {port} {
    set net [[ord::get_db_block] findNet $port]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] == "pad"} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad on port $port"
}

proc pads_of {ports} {
    set names {}
    foreach port $ports {
        lappend names [pad_of $port]
    }
    return $names
}

# Groups are listed from the west or south end of their row, at core coordinates. A supply pad
# keeps a 10 um filler on each side, because some supply pads break the kit's rules where they
# abut another pad.
proc place_pad_group {row start names} {
    set position [expr {$::core_offset + $start}]
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        set supply [expr {[[$inst getMaster] getType] == "PAD_POWER"}]
        if {$supply} {
            set position [expr {$position + 10.0}]
        }
        place_pad -row $row -location $position $name
        set position [expr {$position + 80.0}]
        if {$supply} {
            set position [expr {$position + 10.0}]
        }
    }
}

# MACRO EXTENTS
# The pad order follows the macro plan: signal pads face free spans of the core edge, and supply
# pads stand in front of macros.
foreach {name x y facing} [macro_plan] {
    lassign [macro_size $name] width height
    set unit [lindex [split $name .] 1]
    set left($unit) $x
    set right($unit) [expr {$x + $width}]
    set low($unit) $y
    set high($unit) [expr {$y + $height}]
    set centre($unit) [expr {$x + $width / 2}]
}

# WEST PADS
# The inbound port faces the free edge between u_arrival_ram and u_param_ram.
set start [expr {($high(u_arrival_ram) + $low(u_param_ram)) / 2 - 19 * 40.0}]
place_pad_group IO_WEST [expr {$start - 220.0}] {u_pad_vss_west u_pad_vdd_west}
place_pad_group IO_WEST $start [pads_of {
    in_credit in_start in_valid
    in_data[0] in_data[1] in_data[2] in_data[3] in_data[4] in_data[5] in_data[6] in_data[7]
    in_data[8] in_data[9] in_data[10] in_data[11] in_data[12] in_data[13] in_data[14] in_data[15]
}]
place_pad_group IO_WEST [expr {$start + 19 * 80.0 + 20.0}] {u_pad_iovdd_west}

# SOUTH PADS
# The FRM port is split around the core supply pads in front of the south macros, so its groups
# face the band, the channel between the macros and the free southeast corner.
set vss_start [expr {$centre(u_arrival_ram) - 50.0}]
set vdd_start [expr {$centre(u_slot_ram) - 50.0}]
set iovss_start [expr {$vdd_start + 580.0}]
place_pad_group IO_SOUTH [expr {$vss_start - 3 * 80.0}] [pads_of {frm_credit frm_start frm_valid}]
place_pad_group IO_SOUTH $vss_start {u_pad_vss_south}
place_pad_group IO_SOUTH [expr {$vss_start + 100.0}] [pads_of {
    frm_data[0] frm_data[1] frm_data[2] frm_data[3] frm_data[4] frm_data[5] frm_data[6] frm_data[7]
}]
place_pad_group IO_SOUTH $vdd_start {u_pad_vdd_south}
place_pad_group IO_SOUTH [expr {$vdd_start + 100.0}] [pads_of {
    frm_data[8] frm_data[9] frm_data[10] frm_data[11] frm_data[12] frm_data[13]
}]
place_pad_group IO_SOUTH $iovss_start {u_pad_iovss_south}
place_pad_group IO_SOUTH [expr {$iovss_start + 100.0}] [pads_of {frm_data[14] frm_data[15]}]

# EAST PADS
# The grant port is split around the core supply pads in front of u_link_ram: nine pads are
# centred on the free edge below it, and seven end at the keep-out above it.
place_pad_group IO_EAST [expr {$low(u_link_ram) / 2 - 9 * 40.0}] [pads_of {
    grant_error grant_credit grant_parity grant_valid grant_frm
    grant_vc[0] grant_vc[1] grant_vc[2] grant_vc[3]
}]
place_pad_group IO_EAST $low(u_link_ram) {u_pad_vdd_east u_pad_vss_east}
set keepout_low [expr {$core_side - $keepout_side}]
place_pad_group IO_EAST [expr {$keepout_low - 7 * 80.0}] [pads_of {
    grant_vc[4] grant_vc[5] grant_vc[6] grant_vc[7] grant_vc[8] grant_vc[9] irq
}]
place_pad_group IO_EAST [expr {$keepout_low + 10.0}] {u_pad_iovdd_east u_pad_iovss_east}

# NORTH PADS
# Clocks, SPI and test pads face the gap between u_param_ram and u_rate_ram, with clk in the
# middle. The analog pads sit at the corner in front of the keep-out.
set start [expr {($right(u_param_ram) + $left(u_rate_ram)) / 2 - 9 * 40.0}]
place_pad_group IO_NORTH [expr {$start - 310.0}] {u_pad_vdd_north_0 u_pad_vss_north_0 u_pad_iovdd_north}
place_pad_group IO_NORTH $start [pads_of {
    spi_miso spi_mosi spi_cs_n spi_sclk clk bclk rst_n test_mode scan_en
}]
place_pad_group IO_NORTH [expr {$start + 9 * 80.0 + 10.0}] {u_pad_vdd_north_1 u_pad_vss_north_1 u_pad_iovss_north}
place_pad_group IO_NORTH [expr {$core_side - 140.0}] {u_pad_monitor_0 u_pad_monitor_1}

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
