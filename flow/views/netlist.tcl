source [file join [file dirname [info script]] .. settings.tcl]

read_db $flow_dir/final.odb

# Taps, fill and decaps have neither a timing view nor a signal pin, so the netlist leaves them out
# and the parent links it with Liberty alone.
write_verilog -remove_cells [list TAPCELL*_ASAP7_75t_* {*}$fill_cells] $::env(VIEWS_DIR)/lepus_lap.v
