source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/2_2_macros.odb

# ROWS
# The kit's cells hold their own well ties, so this stage only cuts the rows under the macros and
# a gap around them (geometry.tcl). The rows beyond that gap stay whole for the pin edge flops.
source $::env(FLOW_DIR)/scripts/geometry.tcl
cut_rows -halo_width_x $macro_row_gap_x -halo_width_y $macro_row_gap_y

# Row pieces that lie wholly under hard placement blockages (the channels between the north
# macros, beside the keep-out and between the south macros) can hold only fill. They are removed,
# so no rail runs there: a core TopMetal1 strap that straddles a macro edge there would otherwise
# take stacked vias from those rails right beside the macro grid's own TopVia1 cuts (TV1.a, TV1.b).
set block [ord::get_db_block]
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc covered {x0 y0 x1 y1} {
    set spans {}
    foreach box $::hard {
        lassign $box bx0 by0 bx1 by1
        if {$by0 <= $y0 && $by1 >= $y1 && $bx1 > $x0 && $bx0 < $x1} {
            lappend spans [list $bx0 $bx1]
        }
    }
    set reach $x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span sx0 sx1
        if {$sx0 > $reach} {
            return 0
        }
        set reach [expr {max($reach, $sx1)}]
    }
    return [expr {$reach >= $x1}]
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[covered [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "rows removed under hard blockages: $removed"

# The rail on the keep-out's lower edge lies half inside its Metal2 to Metal5 blockage, so it gets
# no via stack and floats: in run 09 the 99 fill cells below the keep-out had no VSS. The row
# below the keep-out therefore ends at the keep-out's west edge.
set core [$block getCoreArea]
set keepout [expr {round($keepout_side * [$block getDbUnitsPerMicron])}]
set keepout_x [expr {[$core xMax] - $keepout}]
set keepout_y [expr {[$core yMax] - $keepout}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] != $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    set site [$row getSite]
    set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
    }
    puts "row $name ends at the keep-out, [expr {$sites}] sites"
}

# A row piece shorter than the TopMetal1 strap pitch can miss every strap, which leaves its rails
# unconnected (PSM-0069 on a 55 um piece between two centre row macros), so it is removed too.
set strap_pitch [expr {round(75.6 * [$block getDbUnitsPerMicron])}]
set short 0
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < $strap_pitch} {
        odb::dbRow_destroy $row
        incr short
    }
}
puts "rows removed as shorter than the strap pitch: $short"

write_db $::env(BUILD_DIR)/2_3_tapcell.odb
