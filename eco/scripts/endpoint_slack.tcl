source $::env(FLOW_DIR)/scripts/libraries.tcl
set_thread_count 4
read_db $::env(ODB)
source $::env(FLOW_DIR)/scripts/parasitics.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ENDPOINT SLACK
# The worst path to every endpoint, for setup and hold at both corners, in ns.
set output [open $::env(OUTPUT) w]
foreach scene {slow fast} {
    foreach {check side} {setup max hold min} {
        foreach path_end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max 1e30] {
            set pin [get_full_name [[$path_end path] pin]]
            puts $output [format "%s\t%s\t%s\t%s\t%.4f" $::env(MODE) $scene $check $pin [expr {[$path_end slack] * 1e9}]]
        }
    }
}
close $output
