source $::env(FLOW_DIR)/scripts/libraries.tcl
set_thread_count 4
read_db $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The SDC creates ideal clocks; after the tree they are timed as built.
set_propagated_clock [all_clocks]
set_false_path -setup -to [get_pins */SCD]
source $::env(FLOW_DIR)/scripts/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# LAYER CAPACITY
# Metal2 carries most pin access and keeps the largest reserve, which shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# An overflow stops the stage here, with the congestion markers in the report.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
# The long nets to the macros at the core's corners show their real load only now, so design and
# timing are repaired with global-route parasitics, and the cells that moved are routed again.
# Margins of 20% on slew and capacitance leave room for the extracted wires, which came out
# heavier than the global-route estimate on the first routed layout.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# ANTENNAS
# Each round reroutes the nets it touched. The detailed route stage checks the result on wires.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

# Antenna diodes are loads, so they push some nets past the fanout limit of 8. Those nets are
# split here, on global-route parasitics. Left to the ECO, which sees no wire on a new net, the
# split got a buffer sized for its pins alone (sg13g2_buf_1 into 0.42 pF, -1.4 ns in run 09).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# TIMING ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/5_1_grt_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports/5_1_grt_hold_fast.rpt
report_tns
report_wns
report_worst_slack -min
report_design_area

write_db $::env(BUILD_DIR)/5_1_grt.odb
