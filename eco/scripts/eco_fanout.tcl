source $::env(FLOW_DIR)/scripts/libraries.tcl
set_thread_count 8
set build $::env(BUILD_DIR)
set tag $::env(ECO_TAG)
set reports $build/reports
file mkdir $reports
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NETS OVER THE FANOUT LIMIT
# Every signal net that a standard cell drives into more than eight pins hands the loads farthest
# from its driver to a new buffer, so that the net keeps seven loads and the buffer. Pad outputs
# are left alone: test_mode's pad drives 16 pins in every release, under case analysis.
remove_fillers
pin_access
global_route -start_incremental
set split {}
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCore]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    if {[llength $loads] > 15} {
        error "[$net getName] drives [llength $loads] pins, more than one buffer can take"
    }
    set origin [centre [$driver getInst]]
    set ranked {}
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        lappend ranked [list [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}] $iterm]
    }
    set moved [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {[llength $loads] - 8}]]
    set name ${tag}_fanout_fix_[expr {[llength $split] + 1}]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create $block ${name}_out]
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
        set iterm [lindex $entry 1]
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    lappend split [format "%s %d loads, %d moved to %s" [$net getName] [llength $loads] [llength $moved] $name]
    lappend touched $net $output
}
puts "ECO: [llength $split] nets over the fanout limit"
set channel [open $reports/${tag}_fanout.txt w]
puts $channel [join $split \n]
close $channel

# PLACEMENT
# Only the new buffers move: every other cell is locked while the legalizer runs.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${tag}_fanout_fix_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ROUTING
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -verbose -allow_congestion -congestion_report_file $reports/${tag}_fanout_congestion.rpt
detailed_route -output_drc $reports/${tag}_fanout_drc.rpt -verbose 1
set violations [check_antennas -report_file $reports/${tag}_fanout_antennas.txt]
if {$violations > 0} {
    error "$violations antenna violations after the fanout round"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(OUTPUT_ODB)
