source $::env(FLOW_DIR)/scripts/libraries.tcl
set_thread_count 4
set mode $::env(MODE)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# HAND-OFF VIEWS
# The functional run writes the views. Extraction drops the router's patches in memory, so the
# database and the DEF are written first. The other modes read the views back.
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
if {$mode eq "func"} {
    read_db $build/5_6_eco_final.odb
    write_db $build/final.odb
    write_def $build/final.def
    write_verilog -remove_cells $fillers $build/final.v

    # The kit's extraction rules are nominal. The corners take them 11% up (slow) and 11% down
    # (fast) in resistance and capacitance, the spread of the kit's corner decks. adjust_rc
    # scales the extracted values, not the last adjusted ones.
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
    write_spef $build/final_slow.spef
    adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
    write_spef $build/final_fast.spef
} else {
    read_db $build/final.odb
}
source $::env(FLOW_DIR)/scripts/parasitics.tcl
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
# The SDC creates ideal clocks; after the tree they are timed as built.
set_propagated_clock [all_clocks]

# Worst slack, total negative slack and failing endpoints, in ns.
proc slack_summary {scene side} {
    set worst {}
    foreach path_end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [expr {[$path_end slack] * 1e9}]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -scenes $scene -path_delay $side -slack_max 0.0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [$path_end slack] * 1e9}]
        incr failing
    }
    return [list $worst $total $failing]
}

# TIMING BY CORNER
set summary [open $reports/final_timing_$mode.txt w]
puts $summary [format "%-6s %-6s %-7s %10s %10s %8s" mode corner check "wns ns" "tns ns" failing]
foreach scene {slow fast} {
    foreach {check side} {setup max hold min} {
        lassign [slack_summary $scene $side] worst total failing
        puts $summary [format "%-6s %-6s %-7s %10.3f %10.3f %8d" $mode $scene $check $worst $total $failing]
    }
}
close $summary

foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/final_${mode}_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
        > $reports/final_${mode}_hold_$scene.rpt
    report_checks -scenes $scene -path_delay min_max -slack_max 0.0 -group_path_count 2000 \
        -endpoint_path_count 1 -format end > $reports/final_${mode}_failing_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.rpt
if {$mode ne "func"} {
    exit
}

# LAYOUT FIGURES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getName] ni $fillers} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[$master getName] eq "sg13g2_antennanp"} {
            incr diodes
        }
    }
}

# The router's own markers, from the last detailed route that ran.
set drc_count 0
set drc_file $reports/5_2_route_drc.rpt
foreach round {5_4_eco 5_5_eco_shift 5_6_eco_final} {
    if {[file exists $reports/${round}_drc.rpt] && [file mtime $reports/${round}_drc.rpt] > [file mtime $drc_file]} {
        set drc_file $reports/${round}_drc.rpt
    }
}
if {[file exists $drc_file]} {
    set channel [open $drc_file]
    set drc_count [regexp -all -line {violation type} [read $channel]]
    close $channel
}

# Overflow of the last global route, from its congestion table. An ECO's incremental route counts
# only the nets that it rerouted, and the summary says so.
set overflow unknown
set routed_nets {}
foreach log [concat [glob -nocomplain $build/logs/5_1_grt.log] [lsort [glob -nocomplain $build/logs/eco*_route.log]]] {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
            set overflow $total
            set overflow_log [file tail $log]
        }
        regexp {GRT-0014\] Routed nets: (\d+)} $line -> routed_nets
    }
    close $channel
}
if {$overflow ne "unknown" && [string match eco* $overflow_log]} {
    set overflow "$overflow (incremental route of the $routed_nets rerouted nets, $overflow_log)"
}

set figures [open $reports/final_summary.txt w]
puts $figures [format "%-28s %s" "global route overflow" $overflow]
puts $figures [format "%-28s %d (%s)" "router DRC markers" $drc_count [file tail $drc_file]]
puts $figures [format "%-28s %d" "antenna violations" [check_antennas]]
puts $figures [format "%-28s %d" "placed cells, no fill" $cells]
puts $figures [format "%-28s %d" "antenna diodes" $diodes]
puts $figures [format "%-28s %.0f um2" "standard cell area" $cell_area]
puts $figures [format "%-28s %.0f um2" "macro area" $macro_area]
puts $figures [format "%-28s %.0f um2" "core area" $core_area]
puts $figures [format "%-28s %.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $figures
