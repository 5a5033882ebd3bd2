set input 2_repair
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. setup.tcl]

# CHECKS
check_placement
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "nets without wires: $unrouted"
if {$unrouted} {
    error "$unrouted nets have no wires"
}

# FINAL DATABASE AND NETLIST
# Tap cells have supply pins only, and no timing view to read them by.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $flow_dir/final.v
