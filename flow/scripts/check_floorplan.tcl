source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set failures 0
proc check {passed message} {
    if {$passed} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die [$block getDieArea]

# CORE AND UTILIZATION
# The core is square, on the 30.24 um step that holds whole sites and rows, and the placed cells
# and macros fill at least 52% of it on the final layout. The placed database does not hold the
# clock tree, the hold buffers and the ECO cells yet, so there the caller gives a lower floor.
set min_utilization [expr {[info exists ::env(MIN_UTILIZATION)] ? $::env(MIN_UTILIZATION) : 0.52}]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
    if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER")} {
        set placed_area [expr {$placed_area + $area}]
    }
}
set steps [expr {$core_width / 30.24}]
set utilization [expr {$placed_area / ($core_width * $core_height)}]
check [expr {abs($core_width - $core_height) < 0.01 && abs($steps - round($steps)) < 1e-6}] \
    [format "core is square on the site grid (%.2f x %.2f um, %.0f steps of 30.24 um)" $core_width $core_height $steps]
check [expr {$utilization >= $min_utilization}] \
    [format "placed utilization %.3f against at least %.2f (%.0f um2 of cells and macros)" $utilization $min_utilization $placed_area]

# MONITOR KEEP-OUT
set side [expr {round($core_width / 5.0 * $dbu)}]
set keep_x0 [expr {[$core xMax] - $side}]
set keep_y0 [expr {[$core yMax] - $side}]
set keep_x1 [$core xMax]
set keep_y1 [$core yMax]
set intruders {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match "PAD*" $type] && $type != "COVER" && [overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        lappend intruders [$inst getName]
    }
}
check [expr {[llength $intruders] == 0}] "keep-out holds no cell or macro [lrange $intruders 0 4]"

set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
        set blocked 1
    }
}
check $blocked "keep-out has a placement blockage"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] == $layer && [$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 \
                && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
            set blocked 1
        }
    }
    check $blocked "keep-out has a routing blockage on $layer"
}

# PAD SIDES
proc side_of {inst} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set best ""
    foreach {name distance} $distances {
        if {$best == "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

set expected {
    west  {in_data* in_valid in_start in_credit u_pad_vdd_west u_pad_vss_west u_pad_iovdd_west}
    south {frm_data* frm_valid frm_start frm_credit u_pad_vdd_south u_pad_vss_south u_pad_iovss_south}
    east  {grant_vc* grant_frm grant_valid grant_parity grant_credit grant_error irq
           u_pad_vdd_east u_pad_vss_east u_pad_iovdd_east u_pad_iovss_east}
    north {clk bclk rst_n spi_* test_mode scan_en monitor_*
           u_pad_vdd_north_* u_pad_vss_north_* u_pad_iovdd_north u_pad_iovss_north}
}
set counts [dict create west 0 south 0 east 0 north 0]
set misplaced {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match "PAD_*" $type] || $type == "PAD_SPACER"} {
        continue
    }
    set key [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] == "pad" && [$iterm getNet] != "NULL"} {
            set key [[$iterm getNet] getName]
        }
    }
    set wanted ""
    dict for {side patterns} $expected {
        foreach pattern $patterns {
            if {[string match $pattern $key]} {
                set wanted $side
            }
        }
    }
    set actual [side_of $inst]
    dict incr counts $actual
    if {$wanted != $actual} {
        lappend misplaced "$key on $actual"
    }
}
check [expr {[llength $misplaced] == 0}] "pads on their sides ($counts) [lrange $misplaced 0 4]"
check [expr {[dict get $counts west] == 22 && [dict get $counts south] == 22 && [dict get $counts east] == 20 \
    && [dict get $counts north] == 17}] "pad counts by side 22, 22, 20, 17"

# Core supply pads stand in front of a macro, so their pad nets never cross a signal span.
set supply_clear 1
foreach inst [$block getInsts] {
    if {![string match "sg13g2_IOPadV*" [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set side [side_of $inst]
    set along [expr {$side == "west" || $side == "east" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set covered 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set macro_box [$macro getBBox]
        set reach [expr {$side == "west" || $side == "east" ? [list [$macro_box yMin] [$macro_box yMax]] : [list [$macro_box xMin] [$macro_box xMax]]}]
        set edge_gap [expr {$side == "west" ? [$macro_box xMin] - [$core xMin] : $side == "east" ? [$core xMax] - [$macro_box xMax] : \
            $side == "south" ? [$macro_box yMin] - [$core yMin] : [$core yMax] - [$macro_box yMax]}]
        if {$along >= [lindex $reach 0] && $along <= [lindex $reach 1] && $edge_gap < 100 * $dbu} {
            set covered 1
        }
    }
    if {!$covered} {
        set supply_clear 0
        puts "      [$inst getName] is not in front of a macro"
    }
}
check $supply_clear "core supply pads in front of macros"

set monitor_east 1
foreach inst [$block getInsts] {
    if {[side_of $inst] == "north" && [string match "sg13g2_IOPad*" [[$inst getMaster] getName]] \
            && [[$inst getMaster] getName] != "sg13g2_IOPadAnalog"} {
        foreach analog {u_pad_monitor_0 u_pad_monitor_1} {
            if {[[$inst getBBox] xMin] > [[[$block findInst $analog] getBBox] xMin]} {
                set monitor_east 0
            }
        }
    }
}
check $monitor_east "analog pads at the northeast corner"

# MACROS
# The pin edge must face the logic: macros above the core centre face down, those below face up,
# and the centre row faces the scheduler channel below it. Each macro stands where the plan puts
# it, in core coordinates of its lower left corner, give or take the site width by which the
# macro placer moves it to put its pins on the routing tracks.
set plan {
    u_core.u_param_ram.u_macro    4.80    1538.46 R0
    u_core.u_rate_ram.u_macro     836.64  1489.32 R0
    u_core.u_spacing_ram.u_macro  413.76  774.90  R0
    u_core.u_link_ram.u_macro     1513.92 774.90  R0
    u_core.u_arrival_ram.u_macro  4.80    60.48   MX
    u_core.u_slot_ram.u_macro     760.32  60.48   MX
}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set macro_boxes {}
foreach {name plan_x plan_y plan_orient} $plan {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
        check 0 "$name is in the design"
        continue
    }
    set box [$inst getBBox]
    set pin_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] == "SIGNAL" && [llength [$iterm getGeometries]] > 0} {
            set pin_y [expr {$pin_y + [lindex [$iterm getAvgXY] 2]}]
            incr pins
        }
    }
    set pin_y [expr {$pin_y / $pins}]
    set facing [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? "down" : "up"}]
    set macro_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$macro_y > $centre_y + [$core dy] / 10} {
        set wanted down
    } elseif {$macro_y < $centre_y - [$core dy] / 10} {
        set wanted up
    } else {
        set wanted down
    }
    check [expr {$facing == $wanted}] "$name pins face $facing ([$inst getOrient])"
    set x [expr {([$box xMin] - [$core xMin]) / double($dbu)}]
    set y [expr {([$box yMin] - [$core yMin]) / double($dbu)}]
    check [expr {abs($x - $plan_x) < 0.48 && abs($y - $plan_y) < 0.48 && [$inst getOrient] == $plan_orient && [$inst isFixed]}] \
        [format "%s fixed at (%.2f, %.2f) %s, planned (%.2f, %.2f) %s" $name $x $y [$inst getOrient] $plan_x $plan_y $plan_orient]
    set clear 1
    foreach other $macro_boxes {
        if {[overlaps $box {*}$other]} {
            set clear 0
        }
    }
    check $clear "$name overlaps no other macro"
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
check [expr {$macro_count == 6 && [llength $macro_boxes] == 6}] "six macros"

# ROUTING LAYERS
set top_level [$block getMaxRoutingLayer]
check [expr {$top_level >= 1 && $top_level <= 5}] "signal routing ends at Metal$top_level"
# The wires themselves are read from the routed DEF by check_routing.py: this database API gives
# Tcl no iterator over a net's wire shapes.

# POWER GRID
# TopMetal2 lines wider than 5 um keep 5 um from any line that runs beside them for over 50 um.
set shapes {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] == "TopMetal2"} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set wide [expr {5.0 * $dbu}]
set close_pairs 0
for {set first 0} {$first < [llength $shapes]} {incr first} {
    lassign [lindex $shapes $first] ax0 ay0 ax1 ay1
    for {set second [expr {$first + 1}]} {$second < [llength $shapes]} {incr second} {
        lassign [lindex $shapes $second] bx0 by0 bx1 by1
        if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
            continue
        }
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$gap_x > 0 && $gap_y < 0} {
            set gap $gap_x
            set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
        } elseif {$gap_y > 0 && $gap_x < 0} {
            set gap $gap_y
            set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        } else {
            continue
        }
        if {$gap < $wide && $run > 10 * $wide} {
            incr close_pairs
        }
    }
}
check [expr {$close_pairs == 0}] "TopMetal2 supply lines over 5 um wide keep 5 um over runs past 50 um ([llength $shapes] shapes)"

if {$failures > 0} {
    puts "floorplan check: FAIL, $failures items"
    exit 1
}
puts "floorplan check: PASS"
