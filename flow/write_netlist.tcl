source [file join [file dirname [info script]] settings.tcl]

read_db $flow_dir/$::env(NETLIST_STAGE).odb

# Tap cells have supply pins only, and no timing view to read them by.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_FILE)
