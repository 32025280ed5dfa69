source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/geometry.tcl
read_db $::env(BUILD_DIR)/2_5_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_flop {inst} {
    return [[$inst getMaster] isSequential]
}

# Read data goes straight from DOUT into its capture flop, and each BIST stage flop drives one
# macro's BIST pins. Both are found from the macro pins and kept at the pin edge.
proc edge_flops {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [[$iterm getMTerm] getSigType] != "SIGNAL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst != $macro && [is_flop $inst] && [$load isInputSignal]} {
                    lappend flops [list [$inst getName] [lindex [$iterm getAvgXY] 1]]
                }
            }
        } elseif {[string match "*BIST*" $pin]} {
            set driver [$net getFirstOutput]
            if {$driver == "NULL" || ![is_flop [$driver getInst]]} {
                continue
            }
            set macros_driven {}
            foreach load [$net getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    lappend macros_driven [[$load getInst] getName]
                }
            }
            if {[llength [lsort -unique $macros_driven]] == 1} {
                lappend flops [list [[$driver getInst] getName] [lindex [$iterm getAvgXY] 1]]
            }
        }
    }
    return [lsort -unique -index 0 $flops]
}

# PIN EDGE PLACEMENT
# The flops are packed into the rows of the halo next to the pin edge, each as close to its pin
# as the row allows, and then fixed so the placers leave them there.
foreach {name x y facing} [macro_plan] {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    set flops [lsort -integer -index 1 [edge_flops $macro]]
    # The rows within the gap left by cut_rows are skipped.
    set first_row [expr {int(ceil($macro_row_gap_y * $dbu / double($row_step)))}]
    set row_count [expr {int($macro_halo * $dbu / $row_step) - 1 - $first_row}]
    for {set row 0} {$row < $row_count} {incr row} {
        set next_free($row) [$box xMin]
    }
    foreach entry $flops {
        set inst [$block findInst [lindex $entry 0]]
        set width [[$inst getMaster] getWidth]
        set target [expr {[lindex $entry 1] - $width / 2}]
        set best_row -1
        set best_x 0
        for {set row 0} {$row < $row_count} {incr row} {
            set candidate [expr {max($target, $next_free($row))}]
            set candidate [expr {($candidate + $site_step - 1) / $site_step * $site_step}]
            if {$best_row < 0 || abs($candidate - $target) < abs($best_x - $target)} {
                set best_row $row
                set best_x $candidate
            }
        }
        set next_free($best_row) [expr {$best_x + $width}]
        set core_y [[$block getCoreArea] yMin]
        if {$facing == "down"} {
            set row_index [expr {([$box yMin] - $core_y) / $row_step - 1 - $first_row - $best_row}]
        } else {
            set row_index [expr {([$box yMax] - $core_y + $row_step - 1) / $row_step + $first_row + $best_row}]
        }
        set row_y [expr {$core_y + $row_index * $row_step}]
        set orient [expr {$row_index % 2 ? "MX" : "R0"}]
        $inst setOrient $orient
        $inst setLocation $best_x $row_y
        $inst setPlacementStatus FIRM
    }
    puts [format "%-30s %d flops at the pin edge" $name [llength $flops]]
}

write_db $::env(BUILD_DIR)/3_1_pin_edge.odb
