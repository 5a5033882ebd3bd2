set input 1_patch
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. setup.tcl]

# REPAIR OF THE LATE CHANGE
# As the flow's repair stage does on the closed layout, on the patched one: extracted timing
# first, then the routed repair (the layout tool's own through the hook that the make include
# names, or one round of OpenROAD's repair_timing), only where a path misses.
keep_port_buffers
read_extracted 1_patch
set setup_before [sta::worst_slack -max -corner SS]
set hold_before [sta::worst_slack -min -corner FF]
puts [format "setup at SS before repair, extracted: WNS %.1f ps, TNS %.1f ps" $setup_before [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF before repair, extracted: WNS %.1f ps, TNS %.1f ps" $hold_before [sta::total_negative_slack -min -corner FF]]
set block [ord::get_db_block]

# Standard cells other than fill, by name, with place and orientation. Macros are left out of the
# record below, so that sign-off's frozen check fails on one that the repair moved.
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {[string match CORE* $type] && $type ne "CORE_SPACER"} {
            dict set places [$inst getName] "[$inst getLocation] [$inst getOrient]"
        }
    }
    return $places
}
set places_before [cell_places $block]

# One round of OpenROAD's repair_timing on the extracted parasitics, with the nets whose pins
# changed or moved routed again. After the routed repair it mends setup only: with the hold
# margin too it added 2,306 hold buffers over the whole block, which took the change past its
# bound on touched cells (3.49% against 3%).
proc plain_repair {{setup_only 0}} {
    global block flow_dir routed_hold_margin routed_setup_margin
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set pins_before [net_pins $block]
    global_route -start_incremental
    if {$setup_only} {
        repair_timing -setup -setup_margin $routed_setup_margin
    } else {
        repair_timing -hold_margin $routed_hold_margin
    }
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

# Where a path misses the routed setup margin, or hold is under the late change's floor, the
# repair runs; where the layout tool's repair leaves setup under the margin, one round of
# OpenROAD's repair_timing follows it on the parasitics extracted again.
if {$setup_before < $routed_setup_margin || $hold_before < $eco_hold_floor} {
    if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
        source $::env(ROUTED_REPAIR_HOOK)
        read_extracted 2_repair_hook
        set setup_hook [sta::worst_slack -max -corner SS]
        puts [format "setup at SS after the routed repair, extracted: WNS %.1f ps" $setup_hook]
        if {$setup_hook < $routed_setup_margin} {
            plain_repair 1
        }
    } else {
        plain_repair
    }
    filler_placement $fill_cells
} else {
    puts "no path misses: no repair"
}

# RECORD OF CHANGES
# The cells of the patched layout that the repair moved or removed, for the sign-off's frozen
# table (make eco-frozen-table).
set places_after [cell_places $block]
set record [open $flow_dir/changes_2_repair.txt w]
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        puts $record "removed\t$name"
    } elseif {[dict get $places_after $name] ne $place} {
        puts $record "moved\t$name"
    }
}
close $record

global_connect
check_placement

# AFTER
file delete $flow_dir/reports/repair_drc.rpt
drt::check_drc -output_file $flow_dir/reports/repair_drc.rpt
puts "router violations after repair: [lindex [count_markers $flow_dir/reports/repair_drc.rpt] 0]"
puts "antenna violations after repair: [check_antennas]"
read_extracted 2_repair
puts [format "setup at SS after repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF after repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]

write_db $flow_dir/2_repair.odb
