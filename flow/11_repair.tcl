set input 10_route
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

keep_port_buffers

# BEFORE
read_extracted 10_route
puts [format "setup at SS before repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF before repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]

# REPAIR
# A make include can name a repair of the layout tool's own. Without one, a single round of
# repair runs on the extracted parasitics, and the nets whose pins changed or moved are routed
# again.
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
    source $::env(ROUTED_REPAIR_HOOK)
} else {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set pins_before [net_pins $block]
    global_route -start_incremental
    repair_timing -hold_margin $routed_hold_margin
    detailed_placement
    set rerouted 0
    dict for {name pins} [net_pins $block] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    file delete $flow_dir/reports/repair_route_drc.rpt
    detailed_route -output_drc $flow_dir/reports/repair_route_drc.rpt -verbose 1
    puts "nets routed again after repair: $rerouted"
}

# LAST FIXES
# A hold miss that the rounds leave (one of 0.3 ps in run 15) gets a buffer in front of its
# register where setup has room for it, and the two nets are routed again.
read_extracted 11_repair_rounds
set block [ord::get_db_block]
set hold_buffers {}
foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold >= $routed_hold_floor} continue
    set setup [get_property $pin slack_max]
    set name [get_full_name $pin]
    if {$setup < $hold_fix_setup} {
        puts [format "hold at %s: %.1f ps, setup %.1f ps, left as it is" $name $hold $setup]
        continue
    }
    lappend hold_buffers [list $pin $hold $setup]
}
if {[llength $hold_buffers]} {
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set pins_before [net_pins $block]
    global_route -start_incremental
    foreach fix $hold_buffers index [lsearch -all $hold_buffers *] {
        lassign $fix pin hold setup
        set register [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
        set iterm [$register findITerm [get_property $pin lib_pin_name]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_fix_buffer] hold_fix_buffer_$index]
        set net [odb::dbNet_create $block hold_fix_$index]
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        $buffer setLocation {*}[$register getLocation]
        $buffer setPlacementStatus PLACED
        puts [format "hold at %s: %.1f ps, setup %.1f ps, buffer in front" [get_full_name $pin] $hold $setup]
    }
    detailed_placement
    dict for {name pins} [net_pins $block] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    file delete $flow_dir/reports/fix_route_drc.rpt
    detailed_route -output_drc $flow_dir/reports/fix_route_drc.rpt -verbose 1
}
puts "hold buffers of the last fixes: [llength $hold_buffers]"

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
read_extracted 11_repair
puts [format "setup at SS after repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF after repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]

write_db $flow_dir/11_repair.odb
write_def $flow_dir/11_repair.def
