# c2p slews of the grant output pads, as the sign-off power run sees them, for grant_power.py --slews.
set signoff $::env(SIGNOFF_DIR)
namespace eval ::so {}
foreach lib [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                 {*}[lsort [glob $signoff/power/macro*.lib]]] {
    read_liberty $lib
}
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
source $signoff/activity/activity.tcl

set pads {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend pads "grant_vc\[$bit\]" "g_grant_vc\\\[$bit\\\].u_pad"
}
lappend pads grant_frm u_pad_grant_frm grant_parity u_pad_grant_parity
set channel [open $::env(OUTPUT) w]
foreach {output name} $pads {
    set c2p [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == c2p"]
    if {[llength $c2p] != 1} {
        error "no c2p pin on $name"
    }
    puts $channel [join [list $output [get_property $c2p slew_max_rise] [get_property $c2p slew_max_fall]] \t]
}
close $channel
