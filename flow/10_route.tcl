set input 9_cts
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

file mkdir $flow_dir/reports

# GLOBAL ROUTE
# Signals stay on the signal layers of the settings and the clock trunks on their own; M8 and
# M9 carry the supply mesh alone. The overflow is counted before a failed route stops the stage.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file delete $flow_dir/reports/congestion.rpt
set failed [catch {global_route -congestion_report_file $flow_dir/reports/congestion.rpt -verbose} message]
lassign [count_markers $flow_dir/reports/congestion.rpt] edges overflow
puts "global route overflow: $overflow tracks on $edges gcell edges"
if {$failed} {
    error $message
}

read_sdc $::env(SDC)
estimate_parasitics -global_routing
puts [format "setup at SS, global routes: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF, global routes: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]

# REPAIR ON GLOBAL ROUTES
# Routes around crowded channels are longer than placement estimated, and weak drivers left on
# them lose over 100 ps each, so slew, load and timing are repaired again with the global routes'
# parasitics. Only the nets of moved cells are routed again.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
allow_delay_cells 1
repair_timing -hold_margin $global_route_hold_margin
allow_delay_cells 0
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
check_placement
estimate_parasitics -global_routing
puts [format "setup at SS, global routes after repair: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF, global routes after repair: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check finds nothing there; the repair is
# kept for a LEF that has them.
set antennas [check_antennas]
puts "antenna violations after global routing: $antennas"
if {$antennas > 0} {
    repair_antennas -ratio_margin $antenna_margin
    check_antennas
}

# FILL
# Fillers and decaps go in before detailed routing, so that the router sees their metal.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
file delete $flow_dir/reports/route_drc.rpt
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -verbose 1
puts "router violations: [lindex [count_markers $flow_dir/reports/route_drc.rpt] 0]"
puts "antenna violations after detailed routing: [check_antennas]"

write_db $flow_dir/10_route.odb
write_def $flow_dir/10_route.def
