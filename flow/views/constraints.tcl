set input final
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. setup.tcl]

# PARASITICS
read_spef $::env(VIEWS_DIR)/lepus_lap_$corner.spef
read_sdc $::env(SDC)

# MODE CONSTRAINTS
write_sdc $::env(VIEWS_DIR)/lepus_lap_[file rootname [file tail $::env(SDC)]].sdc
