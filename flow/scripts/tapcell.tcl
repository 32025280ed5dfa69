source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/2_2_macros.odb

# ROWS
# The kit's cells hold their own well ties, so this stage only cuts the rows under the macros and
# a gap around them (geometry.tcl). The rows beyond that gap stay whole for the pin edge flops.
source $::env(FLOW_DIR)/scripts/geometry.tcl
cut_rows -halo_width_x $macro_row_gap_x -halo_width_y $macro_row_gap_y

write_db $::env(BUILD_DIR)/2_3_tapcell.odb
