source $::env(FLOW_DIR)/scripts/libraries.tcl
set_thread_count 4
read_db $::env(BUILD_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# TEST CONTROL NETS
# repair_design passes over nets that case analysis holds constant, which leaves scan_en on its
# pad with one pin per scan flop. The test ports are freed for one electrical repair, which
# buffers them like any other net, and held again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on the root's macro tree, balanced against the registers.
# Their clock pins leave the root net here and get a branch of their own after the trees.
set macros [get_cells -filter "is_memory"]
set macro_clock_pins [get_pins -of_objects $macros -filter "is_clock"]
set root_net [[sta::sta_to_db_pin [lindex $macro_clock_pins 0]] getNet]
foreach pin $macro_clock_pins {
    [sta::sta_to_db_pin $pin] disconnect
}

# REGISTER TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaves are clustered by 8 at most.
clock_tree_synthesis -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 -distance_between_buffers 300 -apply_ndr none \
    -repair_clock_nets

# CLOCK FANOUT
# The tree builder leaves a gated net of 16 flops on one buffer, and the kit's fanout limit of 8
# holds on clock nets too. Each clock buffer or gate that drives more than 8 pins gets its loads
# split, in order along the wider side of their spread, among new buffers of at most 8 pins each.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match "clkbuf_*" [$inst getName]] && ![string match "sg13g2_slgcp*" $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lassign [$load getAvgXY] found x y
                    lappend loads [list [$load getInst] [$load getMTerm] $x $y]
                }
            }
            set count [llength $loads]
            if {$count <= $limit} {
                continue
            }
            set xs [lmap load $loads {lindex $load 2}]
            set ys [lmap load $loads {lindex $load 3}]
            set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 2 : 3}]
            set loads [lsort -integer -index $index $loads]
            set groups [expr {($count + $limit - 1) / $limit}]
            if {$groups > $limit} {
                error "clock net [$net getName] has $count loads, too many for one level of split"
            }
            set size [expr {($count + $groups - 1) / $groups}]
            for {set group 0} {$group < $groups} {incr group} {
                set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
                set pins {}
                set sx 0.0
                set sy 0.0
                foreach member $members {
                    lassign $member load_inst load_mterm x y
                    lappend pins [get_pins [$load_inst getName]/[$load_mterm getName]]
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                }
                set dbu [$block getDbUnitsPerMicron]
                set n [llength $members]
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
                    -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] \
                    -buffer_name clkbuf_split_${split}_$group -net_name clknet_split_${split}_$group
            }
            puts [format "clock fanout: %s drove %d pins, now %d buffers" [$inst getName] $count $groups]
            incr split
        }
    }
    return $split
}
split_clock_fanout 8

# SINKS ON TRUNK NETS
# The tree builder can hang a register straight on a trunk net, far from the buffer that drives
# it: in run 09 a FIFO flop sat 940 um from its level-5 buffer, among six leaf buffers, and read
# 186 ps of clock slew at the typical corner against 150. Such a sink gets a buffer of its own
# beside the trunk buffer, which then sees one short load and the new buffer drives the long wire.
proc isolate_trunk_sinks {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set isolated 0
    foreach inst [$block getInsts] {
        if {![string match "clkbuf_*" [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set buffers 0
        set sinks {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[string match "clkbuf_*" [[$load getInst] getName]]} {
                incr buffers
            } else {
                lappend sinks $load
            }
        }
        if {$buffers == 0} {
            continue
        }
        lassign [$output getAvgXY] found driver_x driver_y
        foreach sink $sinks {
            lassign [$sink getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach * $dbu} {
                continue
            }
            insert_buffer -buffer_cell sg13g2_buf_8 \
                -load_pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] \
                -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
                -buffer_name clkbuf_sink_$isolated -net_name clknet_sink_$isolated
            puts [format "clock sink %s on trunk %s, %.0f um away, gets its own buffer" \
                [[$sink getInst] getName] [$net getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
            incr isolated
        }
    }
    return $isolated
}
isolate_trunk_sinks 100.0

# MACRO BRANCH
# The tree builder accepts no second call in one session, so the branch is built by hand: from a
# root buffer below the clk pad, one chain of repeaters to each macro, and a leaf buffer beside
# its clock pins. Each chain runs down from the root and across to its macro, and a repeater that
# would fall on a macro or a hard blockage moves to its nearest edge.
foreach pin $macro_clock_pins {
    [sta::sta_to_db_pin $pin] connect $root_net
}

# Hard placement blockages (halos and the monitor keep-out) and the macros themselves
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blocked [$blockage getBBox]
    }
}
foreach macro $macros {
    lappend blocked [[sta::sta_to_db_inst $macro] getBBox]
}

# A point moved to the nearest edge of any blocked box that holds it.
proc clear_point {x y} {
    foreach pass {1 2} {
        foreach box $::blocked {
            set left [expr {[$box xMin] / double($::dbu)}]
            set bottom [expr {[$box yMin] / double($::dbu)}]
            set right [expr {[$box xMax] / double($::dbu)}]
            set top [expr {[$box yMax] / double($::dbu)}]
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set moves [list [list [expr {$x - $left}] [expr {$left - 3.0}] $y] \
                    [list [expr {$right - $x}] [expr {$right + 3.0}] $y] \
                    [list [expr {$y - $bottom}] $x [expr {$bottom - 3.0}]] \
                    [list [expr {$top - $y}] $x [expr {$top + 3.0}]]]
                lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
            }
        }
    }
    return [list $x $y]
}

# Points every step from the end of a path that runs down from the root and then across to the
# leaf, the end itself excluded.
proc repeater_points {x0 y0 x1 y1 step} {
    set corners [list [list $x1 $y1] [list $x0 $y1] [list $x0 $y0]]
    set points {}
    set walked 0.0
    for {set i 1} {$i < [llength $corners]} {incr i} {
        lassign [lindex $corners [expr {$i - 1}]] xa ya
        lassign [lindex $corners $i] xb yb
        set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        while {$walked + $step < $length} {
            set walked [expr {$walked + $step}]
            set fraction [expr {$walked / $length}]
            lappend points [clear_point [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}]]
        }
        set walked [expr {$walked - $length}]
    }
    return $points
}

proc input_pin {inst_name} {
    return [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
}

# The cell that drives a pin's net, such as the buffer that insert_buffer has just put there.
proc driver_of {pin} {
    return [get_full_name [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
}

# The first clock pin below a leaf buffer.
proc leaf_sink {leaf} {
    return [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"] 0]
}

lassign [[$root_net getFirstOutput] getAvgXY] found pad_x pad_y
set core [$block getCoreArea]
set root_x [expr {$pad_x / double($dbu)}]
set root_y [expr {min($pad_y, [$core yMax]) / double($dbu) - 10.0}]
set chain_inputs {}
set leaf_buffers {}
foreach macro $macros {
    set name [lindex [split [get_full_name $macro] .] end-1]
    set pins [get_pins -of_objects $macro -filter "is_clock"]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
        set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
    }
    set box [[sta::sta_to_db_inst $macro] getBBox]
    set y [expr {$y > [$box yMin] / double($dbu) + 1.0 ? $y + 8.0 : $y - 8.0}]

    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_macro_${name}_leaf -net_name clknet_macro_${name}_leaf
    set leaf [driver_of [lindex $pins 0]]
    dict set leaf_buffers $name $leaf
    set load [input_pin $leaf]
    set index 0
    foreach point [repeater_points $root_x $root_y $x $y 500.0] {
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load -location $point \
            -buffer_name clkbuf_macro_${name}_$index -net_name clknet_macro_${name}_$index
        set load [input_pin [driver_of $load]]
        incr index
    }
    lappend chain_inputs $load
}
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $chain_inputs -location [list $root_x $root_y] \
    -buffer_name clkbuf_macro_root -net_name clknet_macro_root
set macro_root [driver_of [lindex $chain_inputs 0]]

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO LEAD
# The macros are clocked 0.5 to 0.8 ns ahead of the register tree's mean at the slow corner.
# A macro that leads by more gets a delay cell ahead of its leaf buffer. If the latest macro
# leads by less, the register trees get the delay at their root instead.
proc slow_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ clk \^ } [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return {}
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        # The test mode mux also puts bclk and sclk registers in this list.
        set latency [slow_latency $pin]
        if {$latency ne {} && [lsearch -exact $::macro_clock_pins $pin] < 0} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

set lead_low 0.5
set lead_target 0.65
set lead_high 0.8
set register_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $macro_root} {
        lappend register_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
for {set round 0} {$round < 8} {incr round} {
    sta::worst_slack_cmd max
    set register_latency [register_mean]
    set changed 0
    set latest 0.0
    dict for {name leaf} $leaf_buffers {
        set latest [expr {max($latest, [slow_latency [leaf_sink $leaf]])}]
    }
    if {$register_latency - $latest < $lead_low} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $register_loads \
            -buffer_name clkbuf_register_delay_$round -net_name clknet_register_delay_$round
        set changed 1
    } else {
        dict for {name leaf} $leaf_buffers {
            set lead [expr {$register_latency - [slow_latency [leaf_sink $leaf]]}]
            if {$lead > $lead_high} {
                set cell [expr {$lead - $lead_target > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
                lassign [[sta::sta_to_db_inst [get_cells $leaf]] getLocation] leaf_x leaf_y
                insert_buffer -buffer_cell $cell -load_pins [input_pin $leaf] \
                    -location [list [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]] \
                    -buffer_name clkbuf_macro_${name}_delay_$round -net_name clknet_macro_${name}_delay_$round
                set changed 1
            }
        }
    }
    if {!$changed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
puts [format "register mean latency at slow %.3f ns" $register_latency]
dict for {name leaf} $leaf_buffers {
    puts [format "%-14s lead %.3f ns" $name [expr {$register_latency - [slow_latency [leaf_sink $leaf]]}]]
}

# TIMING AFTER THE TREE
# The SDC is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The SDC creates ideal clocks; after the tree they are timed as built.
set_propagated_clock [all_clocks]
# The chain heads take board timing that functional repair must not chase, while every shift
# path still needs its hold margin, so scan data is released for setup only.
set_false_path -setup -to [get_pins */SCD]
estimate_parasitics -placement
report_tns
report_wns

repair_timing -setup -hold -setup_margin 0.2 -hold_margin 0.05 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_cts -out_file $reports/4_cts_tree.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/4_cts_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports/4_cts_hold_fast.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $::env(BUILD_DIR)/4_cts.odb
