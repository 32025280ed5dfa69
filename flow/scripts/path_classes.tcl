# WORST SETUP PATHS BY CLASS
# Too few paths, or an unknown STAGE, fails the script.
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(ODB)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ni {place grt}} {
    puts "FAIL unknown STAGE $stage"
    exit 1
}

# After the tree the clocks are timed as built, as in the flow's stages.
if {$stage eq "grt"} {
    set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {$stage eq "grt"} {
    set_propagated_clock [all_clocks]
    set_false_path -setup -to [get_pins */SCD]
}
source $::env(FLOW_DIR)/scripts/parasitics.tcl
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 50}]

# The unit of a register or macro pin: the hierarchical instance under u_core, or the top.
proc unit_of {pin} {
    if {[regexp {^u_core\.(u_[a-z_0-9]+)} $pin -> unit]} {
        return $unit
    }
    return top
}

proc is_port {pin} {
    return [expr {[string first "/" $pin] < 0}]
}

proc is_macro_pin {pin} {
    return [regexp {^u_core\.u_[a-z]+_ram\.u_macro/} $pin]
}

proc is_pad_pin {pin} {
    return [regexp {(^|\.)u_pad[a-z_0-9]*/} $pin]
}

# First rule that matches gives the class.
proc path_class {start end start_clock end_clock check} {
    if {$check ne "setup"} {
        return "reset ($check)"
    }
    if {[is_port $start] || [is_port $end] || [is_pad_pin $start] || [is_pad_pin $end]} {
        return "port"
    }
    if {$start_clock ne $end_clock} {
        return "crossing"
    }
    if {[is_macro_pin $start]} {
        return "macro read to capture flop"
    }
    if {[is_macro_pin $end]} {
        if {[regexp {^u_core\.u_param_ram\.} $end] && [unit_of $start] eq "u_wheel"} {
            return "scheduler Nrm read of u_param_ram (F8)"
        }
        return "macro input"
    }
    set units [list [unit_of $start] [unit_of $end]]
    if {[lsearch -exact $units u_rate] >= 0} {
        return "rate pipeline"
    }
    if {[lsearch -exact $units u_wheel] >= 0} {
        return "wheel scheduler"
    }
    return "other ([unit_of $start] to [unit_of $end])"
}

# Each path group gives its worst paths; the table keeps the worst over all groups.
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack -scenes slow]
set ranked {}
foreach path $paths {
    lappend ranked [list [get_property $path slack] $path]
}
set paths {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend paths [lindex $entry 1]
}
if {[llength $paths] < $count} {
    puts "FAIL [llength $paths] paths found, $count asked for"
    exit 1
}

set out [open $::env(REPORT) w]
puts $out "# [llength $paths] worst setup paths at slow, one per endpoint, func SDC, $stage parasitics"
puts $out "rank\tslack_ns\tclass\tstartpoint\tendpoint\tstart_clock\tend_clock\tcells"
set rank 0
array set per_class {}
array set worst {}
foreach path $paths {
    incr rank
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set slack [get_property $path slack]
    set cells [expr {[llength [get_property $path points]] / 2}]
    set check [expr {[regexp {/(RESET_B|SET_B)$} $end] ? "recovery" : "setup"}]
    set class [path_class $start $end $start_clock $end_clock $check]
    if {$rank > 1 && $slack < $last_slack} {
        puts "FAIL paths not sorted by slack at rank $rank"
        exit 1
    }
    set last_slack $slack
    puts $out [format "%d\t%.3f\t%s\t%s\t%s\t%s\t%s\t%d" $rank $slack $class $start $end \
        $start_clock $end_clock $cells]
    if {![info exists per_class($class)]} {
        set per_class($class) 0
        set worst($class) $slack
    }
    incr per_class($class)
}
puts $out "# class\tpaths\tworst_slack_ns"
foreach class [lsort [array names per_class]] {
    puts $out [format "# %s\t%d\t%.3f" $class $per_class($class) $worst($class)]
}
close $out
puts "path classes: $rank paths written to $::env(REPORT)"
