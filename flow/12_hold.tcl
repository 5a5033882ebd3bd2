set input 11_repair
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

keep_port_buffers

# HOLD AT SIGN-OFF
# The last edit of the routed database. Sign-off reads less hold than the flow's extraction at the
# macros' data inputs: on run 27 it read +0.7 ps at apt[10]'s wd_in[7], which the flow timed at
# +5.1 ps, and 2.4 to 5.8 ps less at the other macro inputs under 12 ps. A macro input under
# macro_hold_floor, which keeps release 1.2's 2 ps of hold above that difference, and a
# register input under the repair stage's routed_hold_floor, get one buffer in front of the pin
# where setup has hold_fix_setup of room. The buffer stands beside the pin, and only its two nets
# are routed again, so the rest of the routing stays as the repair stage left it.
set macro_hold_floor 8.0
read_extracted 12_hold_before
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "hold at FF before, extracted: WNS %.1f ps" [sta::worst_slack -min -corner FF]]

set fixes {}
foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold eq "INF"} continue
    set owner [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
    set macro [expr {[[$owner getMaster] getType] eq "BLOCK"}]
    set floor [expr {$macro ? $macro_hold_floor : $routed_hold_floor}]
    if {$hold >= $floor} continue
    set setup [get_property $pin slack_max]
    set name [get_full_name $pin]
    if {$setup < $hold_fix_setup} {
        puts [format "hold at %s: %.1f ps, setup %.1f ps, left as it is" $name $hold $setup]
        continue
    }
    lappend fixes [list $pin $hold $setup $macro]
}

if {[llength $fixes]} {
    foreach inst [$block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set pins_before [net_pins $block]
    global_route -start_incremental
    foreach fix $fixes index [lsearch -all $fixes *] {
        lassign $fix pin hold setup macro
        set owner [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
        set iterm [$owner findITerm [get_property $pin lib_pin_name]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_fix_buffer] hold_signoff_buffer_$index]
        set net [odb::dbNet_create $block hold_signoff_$index]
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        if {$macro} {
            # Beside the macro's pin, on the side that the pin faces; the legalizer takes the
            # nearest free site.
            set pin_box [$iterm getBBox]
            set macro_box [$owner getBBox]
            set x [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] \
                ? [$macro_box xMin] - 2 * $dbu : [$macro_box xMax] + $dbu}]
            $buffer setLocation $x [$pin_box yMin]
        } else {
            $buffer setLocation {*}[$owner getLocation]
        }
        $buffer setPlacementStatus PLACED
        puts [format "hold at %s: %.1f ps, setup %.1f ps, buffer in front" [get_full_name $pin] $hold $setup]
    }
    # Only the new buffers move: every other cell stays where the repair stage put it.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_signoff_buffer_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach fix $fixes index [lsearch -all $fixes *] {
        set buffer [$block findInst hold_signoff_buffer_$index]
        puts [format "buffer %s at (%.2f, %.2f) um" [$buffer getName] \
            [expr {[lindex [$buffer getLocation] 0] / double($dbu)}] [expr {[lindex [$buffer getLocation] 1] / double($dbu)}]]
    }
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
    file mkdir $flow_dir/reports
    file delete $flow_dir/reports/hold_route_drc.rpt
    detailed_route -output_drc $flow_dir/reports/hold_route_drc.rpt -verbose 1
    puts "nets routed again after the hold buffers: $rerouted"
    filler_placement $fill_cells
    global_connect
    check_placement
}
puts "hold buffers for sign-off: [llength $fixes]"

# AFTER
file delete $flow_dir/reports/hold_drc.rpt
drt::check_drc -output_file $flow_dir/reports/hold_drc.rpt
puts "router violations after the hold buffers: [lindex [count_markers $flow_dir/reports/hold_drc.rpt] 0]"
puts "antenna violations after the hold buffers: [check_antennas]"
read_extracted 12_hold
puts [format "setup at SS after the hold buffers, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF after the hold buffers, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]

write_db $flow_dir/12_hold.odb
write_def $flow_dir/12_hold.def
