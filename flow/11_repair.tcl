set input 10_route
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# BEFORE
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "setup at SS before repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF before repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]

# REPAIR
# Rounds of sizing and buffering on extracted parasitics, each routed and extracted again, and
# taken back where it does not gain.
repair_routed_timing -rounds $routed_repair_rounds -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# FILL
# Cells that repair moved or added leave gaps in the rows.
filler_placement $fill_cells
global_connect
check_placement

# AFTER
file delete $flow_dir/reports/repair_drc.rpt
drt::check_drc -output_file $flow_dir/reports/repair_drc.rpt
puts "router violations after repair: [lindex [count_markers $flow_dir/reports/repair_drc.rpt] 0]"
puts "antenna violations after repair: [check_antennas]"
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "setup at SS after repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF after repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]

write_db $flow_dir/11_repair.odb
write_def $flow_dir/11_repair.def
