set input 12_hold
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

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

# FINAL DATABASE
write_db $flow_dir/final.odb
write_def $flow_dir/final.def

# EXTRACTED TIMING
# After the database is written, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $flow_dir/final.spef
}
read_sdc $::env(SDC)
puts [format "setup at SS, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]
