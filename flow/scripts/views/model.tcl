source $::env(FLOW_DIR)/scripts/views/libraries.tcl
read_db $::env(ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The model is written without the board driver. With set_driving_cell the driver's delay into the
# input pad is counted into every input and clock arc, and the board would count it again.
set constraints [open $::env(MODE_SDC)]
set text [read $constraints]
close $constraints
set stripped [regsub -all -line {^[ \t]*set_driving_cell[ \t].*$} $text "# driver left to the board"]
set model_sdc $::env(WORK_DIR)/[file rootname [file tail $::env(OUTPUT)]].sdc
set channel [open $model_sdc w]
puts $channel $stripped
close $channel
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name katydidon_$corner -cell_name katydidon $::env(OUTPUT)
