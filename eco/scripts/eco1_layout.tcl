source $::env(FLOW_DIR)/scripts/libraries.tcl
set_thread_count 8
set build $::env(BUILD_DIR)
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco1"}]
set reports $build/reports
file mkdir $reports
read_db $::env(START_ODB)
source $::env(FLOW_DIR)/scripts/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED PARASITICS OF THE RELEASE
read_spef -corner slow $::env(START_SPEF_SLOW)
read_spef -corner fast $::env(START_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -to [get_pins */SCD]

proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state cell [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        }
    }
    return $state
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# ECO AREA
# The new logic is placed beside the registers whose inputs change.
set anchor_cells {}
foreach inst [$block getInsts] {
    if {[string match {u_core.u_regs.rd_data*} [$inst getName]] || [string match {u_core.u_regs.irq*} [$inst getName]]} {
        lappend anchor_cells $inst
    }
}
set anchor_x 0
set anchor_y 0
foreach inst $anchor_cells {
    lassign [centre $inst] x y
    incr anchor_x $x
    incr anchor_y $y
}
set anchor [list [expr {$anchor_x / [llength $anchor_cells]}] [expr {$anchor_y / [llength $anchor_cells]}]]
puts [format "ECO area centred at (%.1f, %.1f) um" [expr {[lindex $anchor 0] / double($dbu)}] \
    [expr {[lindex $anchor 1] / double($dbu)}]]

# A signal of the release is taken from the copy in its buffer tree nearest the ECO area that
# still has room under the fanout limit of 8, since the roots of the reset and scan trees are full.
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc nearest_copy {net} {
    set best ""
    foreach candidate [buffer_tree $net] {
        set driver [$candidate getFirstOutput]
        set place [expr {$driver eq "NULL" ? $::anchor : [centre [$driver getInst]]}]
        set key [list [expr {[load_count $candidate] >= 8}] [distance $place $::anchor]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $candidate
            set best_key $key
        }
    }
    if {[lindex $best_key 0]} {
        return [split_net $best]
    }
    return $best
}

# A net at the fanout limit hands its three loads nearest the ECO area to a new buffer, which
# then feeds the new loads too.
set split_count 0
proc split_net {net} {
    set name ${::tag}_split_[incr ::split_count]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [distance [centre [$iterm getInst]] $::anchor] $iterm]
        }
    }
    foreach entry [lrange [lsort -integer -index 0 $loads] 0 2] {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lappend ::new_cells $buffer
    puts "ECO: [$net getName] is at the fanout limit; $name takes three of its loads"
    return $output
}

# PROCEDURES OF THE GENERATED EDITS
set new_cells {}
set new_registers {}
set changed_nets {}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc eco_driver_net {inst pin} {
    set net [[[find_inst $inst] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst/$pin drives no net"
    }
    return [nearest_copy $net]
}

proc eco_pin_net {inst pin} {
    set net [[[find_inst $inst] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst/$pin has no net"
    }
    return $net
}

proc eco_port_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no port net $name"
    }
    return $net
}

proc eco_gate {name master pins} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $pins {
        [$cell findITerm $pin] connect $net
    }
    lappend ::new_cells $cell
}

proc eco_register {name master q_net} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$cell findITerm Q] connect [eco_net $q_net]
    lappend ::new_cells $cell
    lappend ::new_registers $cell
}

proc eco_connect {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::changed_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
}

# The clock of a new register is chosen after placement, from the tree of its reference.
set clock_reference {}
proc eco_clock {inst reference} {
    dict set ::clock_reference $inst $reference
}

# EDITS
remove_fillers
set before [snapshot]
set release_cells [dict create]
foreach inst [$block getInsts] {
    dict set release_cells [$inst getName] 1
}

# Only the ECO's own cells move: every cell of the release is locked while the legalizer runs.
proc place_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
pin_access
global_route -start_incremental
source $::env(EDITS)
puts "ECO: [llength $new_cells] cells added by the netlist patch, [llength $new_registers] of them registers"

# DEAD LOGIC
# The drivers of the nets that lost a load go when none of their outputs still reaches one, with
# the diodes on those nets, and so on back through their inputs.
set diode [$db findMaster sg13g2_antennanp]
set removed {}
set work [lmap net $changed_nets {$net getName}]
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$master isCore] || [$master isSequential] || [$inst isDoNotTouch]} {
        continue
    }
    set live 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $diode} {
                set live 1
            }
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $diode} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend work [[$iterm getNet] getName]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $removed] dead cells removed"
set channel [open $reports/${tag}_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects to, and the legalizer then moves
# only new cells: every cell of the release is locked.
foreach round {1 2 3 4} {
    foreach cell $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell || ($round == 1 && [lsearch -exact $new_cells $inst] >= 0)} {
                    continue
                }
                if {[lsearch -exact $new_cells $inst] >= 0 && [$inst getPlacementStatus] eq "NONE"} {
                    continue
                }
                lassign [centre $inst] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        lassign $anchor x y
        if {$count > 0} {
            set x [expr {($sum_x + $x) / ($count + 1)}]
            set y [expr {($sum_y + $y) / ($count + 1)}]
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}

place_new_cells

# CLOCKS
# A new register takes the leaf nearest to it, with room, among the leaves of its reference's
# subtree (the register file's leaves are named after the subtree's root net).
proc tree_leaves {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] || ![string match "clkbuf*" [$inst getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    set leaves {}
    foreach candidate [buffer_tree $net] {
        set sinks 0
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $candidate
        }
    }
    return $leaves
}

set clock_lines {}
dict for {name reference} $clock_reference {
    set register [find_inst $name]
    set reference_leaf [[[find_inst $reference] findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$reference_leaf getName] -> subtree]} {
        error "the clock of $reference, [$reference_leaf getName], is not a leaf of a built tree"
    }
    set leaves [lsearch -all -inline -glob [lmap leaf [tree_leaves $reference_leaf] {$leaf getName}] "clknet_leaf_*_$subtree"]
    set leaves [lmap leaf $leaves {$block findNet $leaf}]
    set best ""
    foreach leaf $leaves {
        if {[load_count $leaf] >= 8} {
            continue
        }
        set gap [distance [centre [[$leaf getFirstOutput] getInst]] [centre $register]]
        if {$best eq "" || $gap < $best_gap} {
            set best $leaf
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "no leaf of the clock tree of $reference has room for $name"
    }
    [$register findITerm CLK] connect $best
    lappend clock_lines [format "%s %s %.1f" $name [$best getName] [expr {$best_gap / double($dbu)}]]
}
set channel [open $reports/${tag}_clock_leaves.txt w]
puts $channel [join $clock_lines \n]
close $channel

# SCAN CHAINS
# The new registers join one chain between two consecutive clk flops, where the detour through
# them is shortest, in nearest-neighbour order.
set chains [open $::env(START_CHAINS)]
gets $chains header
set rows {}
while {[gets $chains line] >= 0} {
    lappend rows [split $line \t]
}
close $chains

set best ""
for {set index 0} {$index + 1 < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] chain_a position_a kind_a name_a clock_a
    lassign [lindex $rows [expr {$index + 1}]] chain_b position_b kind_b name_b clock_b
    if {$chain_a ne $chain_b || $kind_a ne "flop" || $kind_b ne "flop" || $clock_a ne "clk" || $clock_b ne "clk"} {
        continue
    }
    set detour [expr {[distance [centre [find_inst $name_a]] $anchor] + [distance $anchor [centre [find_inst $name_b]]]
                      - [distance [centre [find_inst $name_a]] [centre [find_inst $name_b]]]}]
    if {$best eq "" || $detour < $best_detour} {
        set best $index
        set best_detour $detour
    }
}
lassign [lindex $rows $best] chain_id - - previous_name
lassign [lindex $rows [expr {$best + 1}]] - - - next_name
set previous [find_inst $previous_name]
set next [find_inst $next_name]
set order {}
set remaining $new_registers
set here [centre $previous]
while {[llength $remaining] > 0} {
    set pick ""
    foreach register $remaining {
        set gap [distance $here [centre $register]]
        if {$pick eq "" || $gap < $pick_gap} {
            set pick $register
            set pick_gap $gap
        }
    }
    lappend order $pick
    set here [centre $pick]
    set remaining [lsearch -all -inline -not -exact $remaining $pick]
}
set scan_enable [nearest_copy [[$previous findITerm SCE] getNet]]
set previous_net [[$previous findITerm Q] getNet]
foreach register $order {
    [$register findITerm SCD] connect $previous_net
    [$register findITerm SCE] connect $scan_enable
    set previous_net [[$register findITerm Q] getNet]
}
set link [$next findITerm SCD]
lappend changed_nets [$link getNet]
$link disconnect
$link connect $previous_net

set output_rows {}
set position 0
set last_chain ""
foreach row $rows {
    lassign $row chain_number - kind name clock
    if {$chain_number ne $last_chain} {
        set position 0
        set last_chain $chain_number
    }
    lappend output_rows [join [list $chain_number $position $kind $name $clock] \t]
    incr position
    if {$chain_number eq $chain_id && $name eq $previous_name} {
        foreach register $order {
            lappend output_rows [join [list $chain_number $position flop [$register getName] clk] \t]
            incr position
        }
    }
}
set channel [open $build/scan_chains.tsv w]
puts $channel $header
puts $channel [join $output_rows \n]
close $channel
puts "ECO: [llength $order] registers stitched into chain $chain_id after $previous_name"

# FANOUT
# The patch copies gates through the resynthesized netlist's buffers, so a new gate can drive more
# than the fanout limit of 8. Its loads go to buffers in groups of seven, in order along x.
set fanout_count 0
set fanout_cells $new_cells
for {set index 0} {$index < [llength $fanout_cells]} {incr index} {
    set cell [lindex $fanout_cells $index]
    foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list [lindex [centre [$iterm getInst]] 0] $iterm]
            }
        }
        if {[llength $loads] <= 8} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first 7} {
            set name ${tag}_fanout_[incr fanout_count]
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
            set group [odb::dbNet_create $block ${name}_out]
            foreach entry [lrange $loads $first [expr {$first + 6}]] {
                set iterm [lindex $entry 1]
                $iterm disconnect
                $iterm connect $group
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $group
            lappend new_cells $buffer
        }
        puts "ECO: [$net getName] drove [llength $loads] loads; they now hang on buffers of seven"

        # A driver left with more than eight buffers is looked at again.
        lappend fanout_cells $cell
    }
}

# TIMING REPAIR
# The release's nets keep their extracted parasitics. The new nets have no wire in this session,
# so the repair is checked again on the extracted layout. The release's cells are not resized, so
# that none of them grows into its neighbours; the repair buffers and sizes the ECO's own cells.
# repair_design is left out: it stops on the first release net that it would buffer before a
# load it may not touch (RSZ-3006), and the nets at the fanout limit were split above.
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap"
repair_timing -hold -hold_margin 0.05
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Buffers made after the first placement (a split on the scan enable tree) start at their loads.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        set points [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : [$iterm getNet]}}]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach net $points {
            foreach other [$net getITerms] {
                if {[[$other getInst] getPlacementStatus] ne "NONE"} {
                    lassign [centre [$other getInst]] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        lassign $anchor x y
        if {$count > 0} {
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
place_new_cells
set after [snapshot]

# ROUTING
# Each net whose pins were added, moved or resized, or whose pin list changed, loses its wires.
set touched {}
dict for {name pins} [dict get $after net] {
    if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
        dict set touched $name 1
    }
}
dict for {name state} [dict get $after cell] {
    if {![dict exists $before cell $name] || [dict get $before cell $name] ne $state} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets rerouted"
set channel [open $reports/${tag}_rerouted.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

proc release_congested_guides {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
                $copy setIsJumper [$guide isJumper]
                $copy setIsConnectedToTerm [$guide isConnectedToTerm]
                odb::dbGuide_destroy $guide
                incr count
            }
        }
    }
    puts "ECO: $count congested guides released"
}

global_route -end_incremental -verbose -allow_congestion -congestion_report_file $reports/${tag}_congestion.rpt
release_congested_guides
detailed_route -output_drc $reports/${tag}_route_drc.rpt -verbose 1

# ANTENNAS
set violations [check_antennas -report_file $reports/${tag}_antennas.txt]
for {set round 0} {$round < 3 && $violations > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    release_congested_guides
    detailed_route -output_drc $reports/${tag}_route_drc.rpt -verbose 1
    set violations [check_antennas -report_file $reports/${tag}_antennas.txt]
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(OUTPUT_ODB)

# The ECO's cells, for the run record and the picture of its area.
set channel [open $reports/${tag}_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $release_cells [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
        set box [$inst getBBox]
        puts $channel [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $channel

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $build/${tag}_slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $build/${tag}_fast.spef
read_spef -corner slow $build/${tag}_slow.spef
read_spef -corner fast $build/${tag}_fast.spef
puts [format "after the ECO, func: setup %.3f ns, hold %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
