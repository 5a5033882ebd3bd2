set input 7_scan_chains
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
estimate_parasitics -placement
buffer_ports

# DESIGN RULES
# Slew, load and fanout, the scan enable tree included.
repair_design
detailed_placement

# SETUP
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# FIGURES
estimate_parasitics -placement
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "setup at %s: WNS %.1f ps, TNS %.1f ps" $corner [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "utilization: %.1f%% of the core, taps and macros included" [expr {100.0 * $area / $core_area}]]
puts [format "cells: %d without taps, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

write_db $flow_dir/8_detail_place.odb
write_def $flow_dir/8_detail_place.def
