source $::env(FLOW_DIR)/scripts/libraries.tcl
set_thread_count 8
read_db $::env(BUILD_DIR)/5_1_grt.odb
source $::env(FLOW_DIR)/scripts/parasitics.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# ANTENNAS
# Rerouted nets can break the ratio again, and each repair costs one more routing pass.
set violations [check_antennas -report_file $reports/5_2_antennas.txt]
for {set round 0} {$round < 3 && $violations > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
    set violations [check_antennas -report_file $reports/5_2_antennas.txt]
}

write_db $::env(BUILD_DIR)/5_2_route.odb
