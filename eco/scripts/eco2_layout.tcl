source $::env(FLOW_DIR)/scripts/libraries.tcl
set_thread_count 8
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_db $::env(START_ODB)
source $::env(FLOW_DIR)/scripts/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_one {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# THE EDIT
# The output registers of the grant port load under the clock gate u_output_gate. Its enable pin
# moves from the gate that forms pop | grant_valid to the net that drives the D pin of grant_valid,
# which is pop. The old gate stays in place with its output unloaded, so no base layer changes.
set clock_gate [find_one {u_core.u_grant.u_output_gate*} sg13g2_slgcp_1]
set valid_flop [find_one {u_core.u_grant.grant_valid*} sg13g2_sdfrbpq_1]
set enable_pin [$clock_gate findITerm GATE]
set old_net [$enable_pin getNet]
set new_net [[$valid_flop findITerm D] getNet]
set valid_net [[$valid_flop findITerm Q] getNet]
set old_driver [[driver_of $old_net] getInst]
set new_driver [[driver_of $new_net] getInst]

set old_inputs {}
foreach iterm [$old_driver getITerms] {
    if {[$iterm isInputSignal]} {
        lappend old_inputs [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
}
if {[lsearch -glob $old_inputs "*=[$valid_net getName]"] < 0} {
    error "the enable's driver [$old_driver getName] does not read grant_valid ([$valid_net getName])"
}
if {$old_net eq $new_net} {
    error "the enable already is the D net of grant_valid"
}

set edit [open $reports/eco2_edit.txt w]
puts $edit "clock gate        [$clock_gate getName] ([[$clock_gate getMaster] getName])"
puts $edit "grant_valid flop  [$valid_flop getName] ([[$valid_flop getMaster] getName]), Q net [$valid_net getName]"
puts $edit "old enable net    [$old_net getName], driven by [$old_driver getName] ([[$old_driver getMaster] getName]) with inputs $old_inputs"
puts $edit "new enable net    [$new_net getName], driven by [$new_driver getName] ([[$new_driver getMaster] getName])"
puts $edit ""
puts $edit "before the edit"
foreach net [list $old_net $new_net] {
    puts $edit "  [$net getName]: [join [pin_list $net] {, }]"
}

global_route -start_incremental
$enable_pin disconnect
$enable_pin connect $new_net

# ROUTING
# Both nets lose their wires and are routed again. Every other net keeps its route.
foreach net [list $old_net $new_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -verbose -congestion_report_file $reports/eco2_congestion.rpt
detailed_route -output_drc $reports/eco2_route_drc.rpt -verbose 1

puts $edit ""
puts $edit "after the edit"
foreach net [list $old_net $new_net] {
    puts $edit "  [$net getName]: [join [pin_list $net] {, }]"
}
close $edit

# ANTENNAS
# A diode would change the base layers, so a violation here stops the stage.
set violations [check_antennas -report_file $reports/eco2_antennas.txt]
if {$violations > 0} {
    error "$violations antenna violations after the ECO's route"
}

global_connect
check_placement -verbose
write_db $::env(OUTPUT_ODB)

# The cells of the edit, for the picture of its area.
set channel [open $reports/eco2_cells.txt w]
foreach inst [list $clock_gate $valid_flop $old_driver $new_driver] {
    set box [$inst getBBox]
    puts $channel [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $channel

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $build/eco2_slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $build/eco2_fast.spef
read_spef -corner slow $build/eco2_slow.spef
read_spef -corner fast $build/eco2_fast.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
puts [format "after the ECO, func: setup %.3f ns, hold %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -through [get_pins [$clock_gate getName]/GATE] -path_delay min_max -format full_clock_expanded > $reports/eco2_enable_timing.rpt
