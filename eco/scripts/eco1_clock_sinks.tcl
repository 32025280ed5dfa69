# The release's clock report runs first, for one corner, and leaves its procedures and timing here.
source $::env(FLOW_DIR)/scripts/clock_report.tcl

# NEW SINKS
# Each new register's clock latency and slew, against the sinks of the register file's subtree
# (the leaves named clknet_leaf_*_clk_core_regs) and against those of its own leaf.
proc sink_latencies {pattern} {
    set latencies {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set net [get_nets -of_objects $pin]
        if {[string match $pattern [get_full_name $net]]} {
            set latency [pin_latency $pin clk]
            if {$latency ne ""} {
                lappend latencies $latency
            }
        }
    }
    return $latencies
}

set subtree [sink_latencies clknet_leaf_*_clk_core_regs]
if {![llength $subtree]} {
    error "no sink on the register file's subtree"
}
set output [open $::env(SINKS_REPORT) w]
puts $output [format "corner %s: register file subtree, %d sinks, latency %.3f to %.3f ns" $corner \
    [llength $subtree] [tcl::mathfunc::min {*}$subtree] [tcl::mathfunc::max {*}$subtree]]
puts $output [format "%-42s %-30s %10s %9s %14s" "new register" "leaf" "latency ns" "slew ns" "leaf spread ns"]
set new_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[regexp {^u_core\.u_regs\.(lag_limit|irq_enable\\?\[4|irq_status\\?\[4)} [get_full_name [get_cells -of_objects $pin]]]} {
        lappend new_pins $pin
    }
}
if {[llength $new_pins] != 12} {
    error "expected 12 new register clock pins, found [llength $new_pins]"
}
set worst_slew 0.0
foreach pin $new_pins {
    set leaf [get_full_name [get_nets -of_objects $pin]]
    set latency [pin_latency $pin clk]
    set slew [get_property $pin slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    set siblings [sink_latencies $leaf]
    puts $output [format "%-42s %-30s %10.3f %9.3f %6.3f..%6.3f" [get_full_name [get_cells -of_objects $pin]] $leaf \
        $latency $slew [tcl::mathfunc::min {*}$siblings] [tcl::mathfunc::max {*}$siblings]]
}
puts $output [format "worst new sink slew %.3f ns" $worst_slew]
close $output
