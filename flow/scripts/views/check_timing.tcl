source $::env(FLOW_DIR)/scripts/views/libraries.tcl
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# READ BACK
foreach {step command} [list \
    model "read_liberty $::env(MODEL)" \
    netlist "read_verilog $::env(NETLIST); link_design katydidon" \
    parasitics "read_spef $::env(SPEF)" \
    constraints "read_sdc $::env(SDC)"] {
    if {[catch {eval $command} message]} {
        puts "FAIL $step does not read: $message"
        exit 1
    }
}

# PARASITICS ON EVERY LOADED NET
# A driver that loads nothing needs no parasitics, and neither does a port net, which joins the bond
# pad to its pad cell by overlap and has no wire.
set annotation $::env(WORK_DIR)/annotation_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set lines [split [read $channel] \n]
close $channel
set listed {}
set counts {}
set section none
foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        dict set counts unannotated $count
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        dict set counts partial $count
        set section partial
    } elseif {[regexp {^\s+(\S+)$} $line -> driver] && $section ne "none"} {
        lappend listed $section $driver
    }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial] ||
    [llength $listed] != 2 * ([dict get $counts unannotated] + [dict get $counts partial])} {
    fail "parasitic annotation report not understood"
}
set unloaded 0
set port_nets 0
set missing 0
foreach {section driver} $listed {
    if {[llength [get_ports -quiet $driver]] > 0} {
        incr port_nets
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $driver]]
    if {$net in {"" NULL}} {
        incr unloaded
    } elseif {[llength [get_ports -quiet -of_objects $net]] > 0} {
        incr port_nets
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr unloaded
    } else {
        incr missing
        if {$missing <= 10} {
            fail "$section parasitics at $driver ([get_full_name $net])"
        }
    }
}
if {$missing > 10} {
    fail "[expr {$missing - 10}] more loaded nets without parasitics"
}
set parasitics_summary "[file tail $::env(SPEF)] on [llength [get_nets *]] nets, [expr {[llength $listed] / 2}] drivers without parasitics ($unloaded drive nothing, $port_nets on port nets)"

# CLOCKS AS BUILT
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_property $clock name] is ideal in [file tail $::env(SDC)]"
    }
}
report_checks -path_delay min_max -format end -group_path_count 1
if {[llength [find_timing_paths -path_delay max]] == 0} {
    fail "no constrained path in [file tail $::env(SDC)]"
}

# BOARD PORTS IN THE MODEL
# The model is written in functional mode. Every port that this mode times against a clock has an
# arc of the same kind in the model. Clock tree arcs have no related pin and count on their clock.
set model [sta::find_liberty_cell katydidon]
if {$model eq "NULL"} {
    puts "FAIL [file tail $::env(MODEL)] holds no cell katydidon"
    exit 1
}
set summary $parasitics_summary
if {$::env(MODE) eq "func"} {
    set arcs {}
    foreach arc_set [$model timing_arc_sets] {
        set to [[$arc_set to] name]
        if {[$arc_set from] eq "NULL"} {
            dict lappend arcs $to "clock tree"
            continue
        }
        foreach arc [$arc_set timing_arcs] {
            dict lappend arcs $to [$arc role]
        }
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set checked 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set kinds [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        set needed {}
        if {$name in $clock_ports} {
            lappend needed [list "clock tree"]
        } elseif {[get_property $port direction] eq "input"} {
            if {[llength [find_timing_paths -from $port -path_delay max]] > 0} {
                lappend needed setup
            }
            if {[llength [find_timing_paths -from $port -path_delay min]] > 0} {
                lappend needed hold
            }
        } elseif {[llength [find_timing_paths -to $port -path_delay max]] > 0} {
            lappend needed [list "Reg Clk to Q" combinational]
        }
        foreach choices $needed {
            incr checked
            set found 0
            foreach kind $choices {
                if {$kind in $kinds} {
                    set found 1
                }
            }
            if {!$found} {
                fail "model has no [join $choices { or }] arc at $name"
            }
        }
    }
    append summary ", $checked port arcs of the model checked"
}

if {$failures > 0} {
    puts "timing $corner [file tail $::env(SDC)]: FAIL, $summary"
    exit 1
}
puts "timing $corner [file tail $::env(SDC)]: PASS, $summary"
