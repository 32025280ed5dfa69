source $::env(FLOW_DIR)/scripts/views/libraries.tcl
read_db $::env(ODB)

# PROPAGATED CLOCKS
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
