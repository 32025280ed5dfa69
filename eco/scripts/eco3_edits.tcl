# ECO 3 edits on the routed database of release 1.2, sourced by the ECO layout script.
# rst_n reaches the parameter table's port and the core's reset input only at a clk edge.

# EDGE STAGES
set clk_reset u_core.u_clk_reset
set stage_last "$clk_reset.stage_last\$_DFF_PN0_"
set edge_first "$clk_reset.edge_first\$_DFF_P_"
set edge_last "$clk_reset.edge_last\$_DFF_P_"
set stage_last_net [eco_pin_net $stage_last Q]

eco_register $edge_first sg13g2_sdfrbpq_1 eco3_edge_first
eco_register $edge_last sg13g2_sdfrbpq_1 eco3_edge_last
eco_gate eco3_tie_first sg13g2_tiehi [list L_HI [eco_net eco3_edge_first_tie]]
eco_gate eco3_tie_last sg13g2_tiehi [list L_HI [eco_net eco3_edge_last_tie]]
eco_connect $edge_first D $stage_last_net
eco_connect $edge_first RESET_B [eco_net eco3_edge_first_tie]
eco_connect $edge_last D [eco_net eco3_edge_first]
eco_connect $edge_last RESET_B [eco_net eco3_edge_last_tie]
eco_clock $edge_first $stage_last
eco_clock $edge_last $stage_last

# RELEASE OF THE ASYNCHRONOUS RESET
# clk_rst_n now leaves reset with the edge stages, two clk edges later than before.
eco_gate eco3_release_and sg13g2_and3_1 [list A $stage_last_net B [eco_net eco3_edge_first] C [eco_net eco3_edge_last] \
    X [eco_net eco3_released]]
eco_connect "$clk_reset.u_bypass" A0 [eco_net eco3_released]

# EDGE RESET
set test_mode [eco_pin_net "$clk_reset.u_bypass" S]
eco_gate "$clk_reset.u_edge_bypass" sg13g2_mux2_2 [list A0 [eco_net eco3_edge_last] \
    A1 [eco_pin_net "$clk_reset.u_bypass" A1] S $test_mode X [eco_net eco3_clk_edge_rst_n]]

# REGISTERS ON THE EDGE RESET
# The drivers of the parameter table's functional port, and the core hold that feeds the core's
# reset synchronizer.
set patterns {
    {u_core.frame_phase\[*\]$_DFF_PN0_} 2
    {u_core.u_regs.control\[*\]$_DFFE_PN0P_} 2
    {u_core.u_regs.core_soft_reset$_DFF_PN0_} 1
    {u_core.u_regs.param_addr\[*\]$_DFFE_PN0P_} 10
    {u_core.u_regs.param_pending$_DFFE_PN0P_} 1
    {u_core.u_regs.param_write$_DFFE_PN0P_} 1
    {u_core.u_regs.param_return\[*\]$_DFF_PN0_} 2
    {u_core.u_regs.g_param_data\[*\].data_q\[*\]$_DFF_PN0_} 64
    {u_core.u_mbist.bist_en$_DFF_PN0_} 1
    {u_core.u_mbist.busy$_DFF_PN0_} 1
}
set edge_registers {}
foreach {pattern count} $patterns {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map [list \\ ""] [$inst getName]]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "$pattern matches [llength $found] registers, not $count"
    }
    lappend edge_registers {*}[lsort $found]
}
foreach name $edge_registers {
    eco_connect $name RESET_B [eco_net eco3_clk_edge_rst_n]
}
puts "ECO: [llength $edge_registers] registers moved to the edge reset"

# CORE RESET INPUT
# The core's synchronizer takes the edge reset in place of clk_rst_n, ANDed as before with the
# core soft reset, which test mode masks. The old gates go as dead logic where nothing else reads them.
set core_soft [eco_pin_net "u_core.u_regs.core_soft_reset\$_DFF_PN0_" Q]
eco_gate eco3_core_soft_inv sg13g2_inv_1 [list A $core_soft Y [eco_net eco3_core_soft_n]]
eco_gate eco3_core_hold_gate sg13g2_o21ai_1 [list A1 $test_mode A2 [eco_net eco3_core_soft_n] \
    B1 [eco_net eco3_clk_edge_rst_n] Y [eco_net eco3_core_hold_n]]
eco_gate eco3_core_reset_inv sg13g2_inv_1 [list A [eco_net eco3_core_hold_n] Y [eco_net eco3_core_reset_in]]
set core_input [eco_pin_net "u_core.u_core_reset.stage_first\$_DFF_PN0_" RESET_B]
set core_loads [list "u_core.u_core_reset.stage_first\$_DFF_PN0_ RESET_B" "u_core.u_core_reset.stage_last\$_DFF_PN0_ RESET_B" \
    "u_core.u_core_reset.u_bypass A1"]
foreach load $core_loads {
    lassign $load inst pin
    if {[eco_pin_net $inst $pin] ne $core_input} {
        error "$inst/$pin is not on the core reset input [$core_input getName]"
    }
    eco_connect $inst $pin [eco_net eco3_core_reset_in]
}

# The link reset's input is formed from the old net, with clk_rst_n, and stays on it.
set others {}
foreach iterm [$core_input getITerms] {
    if {[$iterm isInputSignal]} {
        lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
puts "ECO: the old core reset input [$core_input getName] keeps the loads $others"

# The drivers that lost loads stay in place, unloaded. Removing them as dead logic made the
# incremental global route crash in the router's pin access (signal 11 in FlexPA).
set changed_nets {}
