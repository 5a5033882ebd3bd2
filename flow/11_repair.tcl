set input 10_route
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

keep_port_buffers

# BEFORE
read_extracted 10_route
puts [format "setup at SS before repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF before repair, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]

# LEAF GATES ON LONG CLOCK WIRES
# The builder can cluster a lone leaf gate with gates far off. In run 16 clockgate$_2130, among its
# registers in the south row, hung 82 um from its leaf buffer, and the wire routed round the
# macros gave its clock pin 89 ps of slew at SS. A leaf gate over leaf_gate_slew moves to the net
# of its own gated tree, driven within leaf_gate_tap_distance, whose extracted arrival is nearest
# its own, so that its registers keep their place in the window. Only the two nets are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc gated_tree {net} {
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    expr {(abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])) / double($::dbu)}
}

proc pin_of {inst pin} {
    get_pins "[string map {\\ {}} [$inst getName]]/$pin"
}

# Registers behind a gated net, through buffers.
proc registers_behind {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                lappend pins [pin_of $inst CLK]
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# The register mean at SS, against which each moved leaf gate's registers are reported.
set core_registers {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend core_registers $pin
    }
}
set core_mean [mean_arrival $core_registers]

set moves {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {(^|\.)u_\w*gate\.u_icg$} [string map {\\ {}} [$inst getName]]]} continue
    if {[regexp $macro_gate_pattern [string map {\\ {}} [$inst getName]]]} continue
    set clock_pin [pin_of $inst CLK]
    set slew [expr {max([get_property $clock_pin slew_max_rise], [get_property $clock_pin slew_max_fall])}]
    if {$slew <= $leaf_gate_slew} continue
    set registers [registers_behind [[$inst findITerm GCLK] getNet]]
    set late [expr {[llength $registers] ? [mean_arrival $registers] - $core_mean : 0.0}]

    set net [[$inst findITerm CLK] getNet]
    set tree [gated_tree $net]
    set arrival [get_property $clock_pin arrival_max_rise]
    # The nearest drivers first; further ones only where none stands that near (run 25).
    set best ""
    foreach reach [list $leaf_gate_tap_distance $leaf_gate_reach] {
        foreach candidate [$block getNets] {
            if {[$candidate getSigType] ne "CLOCK" || $candidate eq $net || [$candidate isDoNotTouch]} continue
            set driver [clock_driver $candidate]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            if {[distance $inst [$driver getInst]] > $reach || [gated_tree $candidate] ne $tree} continue
            set gap [expr {abs([get_property [pin_of [$driver getInst] Y] arrival_max_rise] - $arrival)}]
            if {$best eq "" || $gap < $best_gap} {
                set best $candidate
                set best_gap $gap
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        puts [format "leaf gate %s: %.1f ps of slew, registers %+.1f ps about the mean, no net of its tree within %.0f um" \
            [$inst getName] $slew $late $leaf_gate_reach]
        continue
    }
    lappend moves [list $inst $net $best]
    puts [format "leaf gate %s: %.1f ps of slew, registers %+.1f ps about the mean, moved to %s, %.1f ps from its arrival" \
        [$inst getName] $slew $late [$best getName] $best_gap]
}

# Upsized leaf gates are dont_touch from the tree stage on.
if {[llength $moves]} {
    global_route -start_incremental
    foreach move $moves {
        lassign $move inst from to
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $to
        $inst setDoNotTouch $held
        foreach net [list $from $to] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    file mkdir $flow_dir/reports
    file delete $flow_dir/reports/leaf_gate_route_drc.rpt
    detailed_route -output_drc $flow_dir/reports/leaf_gate_route_drc.rpt -verbose 1
    read_extracted 10_route_leaf_gates
}
puts "leaf gates moved to a nearer net: [llength $moves]"

# REPAIR
# A make include can name a repair of the layout tool's own. Without one, a single round of
# repair runs on the extracted parasitics, and the nets whose pins changed or moved are routed
# again.
allow_delay_cells 1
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
allow_delay_cells 0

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

# RESET BYPASS
# Synthesis mapped the core reset synchronizer's test-mode bypass, reset_n = test_mode ? rst_n :
# stage2, into one OA222 with the consensus term (rst_n or stage2) beside (not test_mode or
# rst_n) and (test_mode or stage2). The term changes no value, but through it the reset pin
# reaches every register behind the synchronizer whatever test_mode holds, and sign-off's reset
# crossing check failed on run 27. An OA222 whose third pair repeats one net of each of the other
# two pairs, while their other nets come from one net with opposite polarity, loses that pair and
# becomes the OA22 of the first two, in its place; its nets are routed again.
proc net_source {net} {
    # The net that a chain of buffers and inverters starts from, and the parity of inversions.
    set parity 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} break
        if {[string match INV* $master]} { set parity [expr {!$parity}] }
        set net [[$driver findITerm A] getNet]
    }
    list $net $parity
}
set bypass_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^OA222x2_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    set net {}
    foreach pin {A1 A2 B1 B2 C1 C2} {
        dict set net $pin [[$inst findITerm $pin] getNet]
    }
    set found 0
    foreach {a other_a} {A1 A2 A2 A1} {
        foreach {b other_b} {B1 B2 B2 B1} {
            set pair [lsort [list [dict get $net C1] [dict get $net C2]]]
            if {$pair ne [lsort [list [dict get $net $a] [dict get $net $b]]]} continue
            lassign [net_source [dict get $net $other_a]] root_a parity_a
            lassign [net_source [dict get $net $other_b]] root_b parity_b
            if {$root_a eq $root_b && $parity_a != $parity_b} { set found 1 }
        }
    }
    if {$found} { lappend bypass_cells [list $inst $vt] }
}
if {[llength $bypass_cells]} {
    global_route -start_incremental
    foreach cell $bypass_cells {
        lassign $cell inst vt
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
        }
        # The two cells have different pins, so the OA22 is a new instance of the same name and place.
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set keep {}
        foreach pin {A1 A2 B1 B2 Y} {
            dict set keep $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster OA22x2_ASAP7_75t_$vt] $name]
        dict for {pin net} $keep {
            [$inst findITerm $pin] connect $net
        }
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "reset bypass $name: OA222 to OA22, its consensus pair taken off"
    }
    global_route -end_incremental
    file delete $flow_dir/reports/bypass_route_drc.rpt
    detailed_route -output_drc $flow_dir/reports/bypass_route_drc.rpt -verbose 1
}
puts "reset bypass cells mended: [llength $bypass_cells]"

# THRESHOLD VOLTAGE
# An SLVT cell goes to LVT where its paths keep vt_swap_setup_margin of setup at SS, the cells with
# the most slack first, each swap timed and taken back where a path of the cell falls under the
# margin. The two thresholds share one footprint and pins, so no wire changes. Clock cells keep
# theirs, since a slower clock cell moves the register window; fill keeps its own implant.
read_extracted 11_repair_vt
set vt_candidates {}
set vt_before 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|DECAP|TAP)} $master]} continue
    incr vt_before
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
            break
        }
    }
    if {$clock || [$inst isDoNotTouch]} continue
    set name [string map {\\ {}} [$inst getName]]
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst ne "" && $worst >= $vt_swap_setup_margin} {
        lappend vt_candidates [list $worst $inst $master]
    }
}
set vt_swapped 0
foreach candidate [lsort -real -decreasing -index 0 $vt_candidates] {
    lassign $candidate slack inst master
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
    set name [string map {\\ {}} [$inst getName]]
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst ne "" && $worst < $vt_swap_setup_margin} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    } else {
        incr vt_swapped
    }
}
puts [format "SLVT cells to LVT: %d of %d, setup at SS %.1f ps after" $vt_swapped $vt_before [sta::worst_slack -max -corner SS]]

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
