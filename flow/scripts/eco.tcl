source $::env(FLOW_DIR)/scripts/libraries.tcl
set_thread_count 8
set build $::env(BUILD_DIR)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set mode $::env(ECO_MODE)
read_db $build/$from.odb
source $::env(FLOW_DIR)/scripts/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# EXTRACTED PARASITICS
# The stage before extracted the routed layout after saving it. Extraction drops the router's
# patches, so this session never extracts before it has written its database.
read_spef -corner slow $build/${from}_slow.spef
read_spef -corner fast $build/${from}_fast.spef

# MODE
# The functional round repairs setup and hold. The shift round repairs hold only, because its
# 40 ns clock leaves setup free, and it times the crossings between the trees that the test
# muxes join.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
# The SDC creates ideal clocks; after the tree they are timed as built.
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
    # Scan data is released for setup only, as at the clock tree stage.
    set_false_path -setup -to [get_pins */SCD]
    set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
} else {
    set setup_slack 0.0
}
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "routed, %s: setup %.3f ns, hold %.3f ns" $mode $setup_slack $hold_slack]

# Slew and capacitance on the extracted wires, as sign-off reads them. (The fanout count stops
# OpenROAD with a segmentation fault in CheckFanouts here; the tree stage splits clock fanout, and
# repair_design keeps data nets to the limit.)
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "routed, $mode: $electrical slew or capacitance violations"

if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $electrical == 0 && ![info exists ::env(ECO_SETUP_MARGIN)]} {
    puts "ECO: nothing to repair"
    write_db $build/$to.odb
    file copy -force $build/${from}_slow.spef $build/${to}_slow.spef
    file copy -force $build/${from}_fast.spef $build/${to}_fast.spef
    exit
}

# ECO ROUND
# Each net whose pins were added, moved or resized, or whose pin list changed, loses its wires.
# The router keeps the old wires of a net otherwise.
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

# The router refuses guides that an incremental route marked congested (DRT-0352). An ECO
# leaves at most a few crowded cells, which the router resolves itself, so those guides are
# copied without the mark.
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

remove_fillers
set before [snapshot]
pin_access
global_route -start_incremental

# Electrical repair first, with a margin for the next extraction. Its buffers get new nets,
# which the snapshot below finds and the incremental route takes.
if {$electrical > 0} {
    repair_design -slew_margin 20 -cap_margin 20
}

# Setup is repaired by sizing and pin swaps only. Buffering moves build their trees from the
# global routes, which a session on a routed database does not hold complete (RSZ-0074).
# ECO_SETUP_MARGIN (ns) sets how far past zero the round aims; the last round aims furthest.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
if {$mode eq "func" && $setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap"
}
repair_timing -hold -hold_margin 0.05

# Hold buffers load the nets that they join, which put two pins over 300 fF at sign-off in the
# run before. The electrical repair runs once more on what the timing repair left.
repair_design -slew_margin 20 -cap_margin 20

# repair_design resizes nothing on some extracted nets that break a pin's slew limit: in run 09 an
# sg13g2_a21oi_1 drove u_spacing_ram's B_DIN[26] over 79 um at 0.73 ns against 0.595, through
# three rounds. Each such driver outside the pad ring takes the next drive strength of its cell.
proc upsize_slew_drivers {} {
    set file $::reports/${::to}_slew.rpt
    report_check_types -max_slew -violators -scene slow > $file
    set channel [open $file]
    set report [read $channel]
    close $channel
    set resized 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0 || [string match "*u_pad*" $name]} {
            continue
        }
        set driver [sta::sta_to_db_inst [get_cells -of_objects \
            [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
        set master [[$driver getMaster] getName]
        if {![regexp {^(.*)_([0-9]+)$} $master -> family strength]} {
            continue
        }
        foreach step {2 4 8 16} {
            set bigger [[ord::get_db] findMaster ${family}_[expr {$strength * $step}]]
            if {$bigger ne "NULL"} {
                $driver swapMaster $bigger
                puts "ECO: [$driver getName] $master -> [$bigger getName] for the slew at $name"
                incr resized
                break
            }
        }
    }
    return $resized
}
upsize_slew_drivers
detailed_placement
set after [snapshot]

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

# The incremental route reports an overflow where the rerouted nets crowd existing wires. The
# detailed router resolves that locally, so it is reported here and not fatal.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${to}_congestion.rpt
release_congested_guides
detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1

# ANTENNAS
# Rerouted nets can break the ratio again, as after the first detailed route.
set violations [check_antennas -report_file $reports/${to}_antennas.txt]
for {set round 0} {$round < 3 && $violations > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    release_congested_guides
    detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1
    set violations [check_antennas -report_file $reports/${to}_antennas.txt]
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $build/$to.odb

# TIMING AFTER THE ROUND
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $build/${to}_slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $build/${to}_fast.spef
read_spef -corner slow $build/${to}_slow.spef
read_spef -corner fast $build/${to}_fast.spef
puts [format "after ECO, %s: setup %.3f ns, hold %.3f ns" $mode \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
