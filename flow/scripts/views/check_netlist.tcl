set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/bondpad_70x70.lef
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_lef -library $::env(LEF)
set abstract [[ord::get_db] findMaster katydidon]

set netlist $::env(NETLIST)
if {[catch {read_verilog $netlist; link_design katydidon} message]} {
    puts "FAIL $netlist does not link: $message"
    exit 1
}
set block [ord::get_db_block]

# PORTS AGAINST THE ABSTRACT
# The netlist with supply ports has every pin of the abstract, the other one its signal pins.
set failures 0
set supplies [expr {$::env(SUPPLIES) eq "yes"}]
set expected {}
foreach mterm [$abstract getMTerms] {
    if {$supplies || [$mterm getSigType] ni {POWER GROUND}} {
        lappend expected [$mterm getName]
    }
}
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
foreach name $expected {
    if {$name ni $ports} {
        puts "FAIL $netlist has no port $name"
        incr failures
    }
}
foreach name $ports {
    if {$name ni $expected} {
        puts "FAIL $netlist port $name is no pin of the abstract"
        incr failures
    }
}

set summary "[llength [$block getInsts]] instances, [llength $ports] ports"
if {$failures > 0} {
    puts "netlist [file tail $netlist]: FAIL, $summary"
    exit 1
}
puts "netlist [file tail $netlist]: PASS, $summary"
