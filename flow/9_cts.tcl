set input 8_detail_place
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Late rising clock arrival at a pin, at the slow corner.
proc latency {pin} {
    get_property $pin arrival_max_rise
}

proc mean_latency {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [latency $pin]}]
    }
    expr {$sum / [llength $pins]}
}

proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

# Registers behind a net, through buffers and clock gates.
proc branch_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                lappend pins [get_pins "[string map {\\ {}} [$inst getName]]/CLK"]
            } elseif {[regexp {^(BUF|ICG)} $master]} {
                lappend nets [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
            }
        }
    }
    return $pins
}

# Puts a chain of delay buffers between a net's driver and its loads, in place of the chain that
# an earlier call put there. The loads move to a net of their own at the end of the chain.
proc delay_net {net stages} {
    global block delay_chains clock_delay_buffer
    set name [$net getName]
    if {[dict exists $delay_chains $name]} {
        lassign [dict get $delay_chains $name] buffers tail
        foreach iterm [$tail getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        foreach buffer $buffers {
            set between [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $between
        }
        dict unset delay_chains $name
    }
    if {$stages < 1} return

    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set anchor [[lindex $loads 0] getInst]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set anchor [$iterm getInst]
        }
    }
    lassign [$anchor getLocation] x y
    set master [[ord::get_db] findMaster $clock_delay_buffer]
    set buffers {}
    set from $net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $master "${name}_delay_buffer_$stage"]
        set to [odb::dbNet_create $block "${name}_delay_$stage"]
        $to setSigType CLOCK
        [$buffer findITerm A] connect $from
        [$buffer findITerm Y] connect $to
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set from $to
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $from
    }
    dict set delay_chains $name [list $buffers $from]
}
set delay_chains {}

# MACRO CLOCK GATES
# Each macro clock pin has a gate of its own from the RTL (lap_macro_gate), whose buffer drives
# the pin. The buffer goes to the pin and its gate beside it, so that the gated net and the
# buffer's output stay short. The tree builder counts the time behind the gate and buffer when
# it balances, so the macro pin, not the gate, is balanced with the registers. A pin without a
# gate gets a buffer of its own beside it, as the builder would otherwise give the macros a tree
# of their own, clocked well ahead of the registers. A buffer or gate at an APT pin channel joins
# the channel's group, since the legalizer keeps all other cells out of it; the pins lie on the
# macro edges, just outside the channel's region. Buffers made in this stage are named apart
# from their nets, since a netlist reader refuses a cell and a net of one name.
proc join_channel {inst x y} {
    global block dbu
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] - $dbu && $x <= [$box xMax] + $dbu && $y >= [$box yMin] && $y <= [$box yMax]} {
                $group addInst $inst
                return
            }
        }
    }
}

proc macro_gate_of {iterm} {
    global macro_gate_pattern
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set buffer [$driver getInst]
        set gate_net [[$buffer findITerm A] getNet]
        if {$gate_net eq "NULL"} return {}
        foreach gate_pin [$gate_net getITerms] {
            set gate [$gate_pin getInst]
            if {[$gate_pin isOutputSignal] && [regexp $macro_gate_pattern [string map {\\ {}} [$gate getName]]]} {
                return [list $gate $buffer]
            }
        }
    }
    return {}
}

set macro_buffers {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set ungated {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
        set found [macro_gate_of $iterm]
        if {![llength $found]} {
            lappend ungated $iterm
            continue
        }
        lassign $found gate buffer
        lassign [$iterm getAvgXY] ok pin_x pin_y
        # The gate's clock pin gets a buffer beside it: as a lone sink in a pin channel the
        # gate was clustered with sinks up to 83 um away, and its pin read 67.9 ps of slew at
        # SS (run 18).
        set gate_name [string map {\\ {} [ _ ] _ . _} [$gate getName]]
        set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_gate_clock_buffer] ${gate_name}_clock_buffer]
        set gate_net [odb::dbNet_create $block ${gate_name}_clock]
        $gate_net setSigType CLOCK
        [$gate_buffer findITerm A] connect [[$gate findITerm CLK] getNet]
        [$gate_buffer findITerm Y] connect $gate_net
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $gate_net
        foreach cell [list $buffer $gate $gate_buffer] {
            $cell setLocation $pin_x $pin_y
            $cell setPlacementStatus PLACED
            join_channel $cell $pin_x $pin_y
        }
        lappend macro_buffers $buffer $gate_buffer
        lappend macro_gates $gate
    }
    if {![llength $ungated]} continue
    set clock [[lindex $ungated 0] getNet]
    set name "[string map {\\ {} [ _ ] _ . _} [$inst getName]]_clock"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $net
    foreach iterm $ungated {
        $iterm disconnect
        $iterm connect $net
    }
    lassign [[lindex $ungated 0] getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    join_channel $buffer $pin_x $pin_y
    lappend macro_buffers $buffer
}
puts "macro clock gates: [llength $macro_gates], macro clock buffers: [llength $macro_buffers]"

# ROOT CLOCK GATES
# The lap_clock_gate instances go to the middle of the registers, where the trunk from the
# clock port ends, and stay there while the tree is built.
set x_sum 0.0
set y_sum 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + [$box xCenter]}]
    set y_sum [expr {$y_sum + [$box yCenter]}]
    incr count
}
set root_x [expr {round($x_sum / $count)}]
set root_y [expr {round($y_sum / $count)}]
puts [format "clock root: %.1f %.1f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

set root_gates {}
foreach inst [$block getInsts] {
    if {[regexp {(^|\.)u_\w*gate\.u_icg$} [string map {\\ {}} [$inst getName]]]} {
        lappend root_gates $inst
    }
}
set gate_width [[[lindex $root_gates 0] getMaster] getWidth]
set row_height [[[lindex $root_gates 0] getMaster] getHeight]
foreach gate $root_gates index [lsearch -all $root_gates *] {
    $gate setLocation [expr {$root_x + ($index % 4 - 2) * 2 * $gate_width}] [expr {$root_y + ($index / 4 - 1) * $row_height}]
    $gate setPlacementStatus PLACED
}
detailed_placement
foreach gate $root_gates {
    $gate setPlacementStatus FIRM
}
foreach buffer $macro_buffers {
    set_dont_touch [get_cells [string map {\\ {}} [$buffer getName]]]
    set_dont_touch [get_nets [string map {\\ {}} [[[$buffer findITerm Y] getNet] getName]]]
}
foreach gate $macro_gates {
    set_dont_touch [get_cells [string map {\\ {}} [$gate getName]]]
}
puts "root clock gates: [llength $root_gates]"

# LEAF CLOCK GATES
# Global placement leaves a leaf gate from synthesis beside its enable logic, up to 125 um from
# its registers (run 5), where its long gated net gave the latest and slowest clock pins. Each
# leaf gate moves to the middle of its registers before the tree is built. Its enable is then
# timed against the gated clock and repaired with the other paths.
set leaf_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $root_gates $inst] >= 0} continue
    if {[lsearch -exact $macro_gates $inst] >= 0} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set x_sum 0.0
    set y_sum 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x_sum [expr {$x_sum + [$box xCenter]}]
        set y_sum [expr {$y_sum + [$box yCenter]}]
        incr loads
    }
    if {!$loads} continue
    set box [$inst getBBox]
    $inst setLocation [expr {round($x_sum / $loads - [$box getDX] / 2.0)}] [expr {round($y_sum / $loads - [$box getDY] / 2.0)}]
    incr leaf_gates
}
detailed_placement
check_placement
puts "leaf clock gates moved to their registers: $leaf_gates"

# CLOCK TREE
# Leaf clusters of at most clock_sink_cluster sinks: with the builder's 64, leaf gates hung on
# long leaf nets read up to 64 ps of slew at SS, routed, and a step of the repair stage moved 228
# of them, which took registers 52.9 ps past the mean (run 21); with 32, 4 moved (run 25).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_sink_cluster
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF GATE DRIVE
# The builder leaves a leaf gate near its registers unbuffered, and the one size of gate from
# synthesis drove six registers with 62 ps of routed slew at SS (run 7). A gate over
# clock_gate_slew on the placement's estimate takes the next size. Taken before the tree, the
# larger gates led the builder to a longer branch for one spread group of registers (+60 ps,
# run 10), so they are taken after it.
proc pin_slew {name} {
    set pin [get_pins $name]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set upsized 0
set upsized_gates {}
set leaf_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $root_gates $inst] >= 0} continue
    if {[lsearch -exact $macro_gates $inst] >= 0} continue
    if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
    lappend leaf_gates $inst
    if {[pin_slew "[string map {\\ {}} [$inst getName]]/GCLK"] <= $clock_gate_slew} continue
    $inst swapMaster [[ord::get_db] findMaster [regsub {^ICGx1_} [[$inst getMaster] getName] ICGx2_]]
    lappend upsized_gates $inst
    incr upsized
}
estimate_parasitics -placement
puts "leaf clock gates of the next size: $upsized"

# Repair keeps the upsized gates.
foreach inst $upsized_gates {
    set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
}

# GATES TO THE ROOT
# The builder balances a gated branch by hanging its gate lower in the tree, so a gate whose
# registers are few or near ends up far below the root. All gates move to a buffer of their
# own, fed from one level above the earliest gate, and delay buffers behind each gate keep its
# branch clocked as the builder had it. Tree buffers left without loads go.
set gate_pins [lmap gate $root_gates { get_pins -of_objects [get_cells [string map {\\ {}} [$gate getName]]] -filter "name == CLK" }]
set gate_times [lmap pin $gate_pins { latency $pin }]
puts [format "root gates clocked at %.1f to %.1f ps by the tree" [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
set first [lindex $root_gates [lindex [lsort -real -indices $gate_times] 0]]

set branches {}
foreach gate $root_gates {
    set net [[$gate findITerm GCLK] getNet]
    set pins [branch_registers $net]
    dict set branches [$net getName] [list $pins [mean_latency $pins]]
}

set trunk [[$first findITerm CLK] getNet]
foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal]} {
        set trunk [[[$iterm getInst] findITerm A] getNet]
    }
}
set gate_driver [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] root_gate_clock_buffer]
set gate_net [odb::dbNet_create $block root_gate_clock]
$gate_net setSigType CLOCK
[$gate_driver findITerm A] connect $trunk
[$gate_driver findITerm Y] connect $gate_net
$gate_driver setLocation $root_x [expr {$root_y - 2 * $row_height}]
$gate_driver setPlacementStatus PLACED

set removed 0
foreach gate $root_gates {
    set net [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $gate_net
    while {![llength [load_pins $net]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set up [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $up
    }
}
detailed_placement
puts "tree buffers removed above the root gates: $removed"

set stages {}
for {set round 1} {1} {incr round} {
    estimate_parasitics -placement
    set early {}
    dict for {name branch} $branches {
        lassign $branch pins time
        dict set early $name [expr {$time - [mean_latency $pins]}]
    }
    set worst [tcl::mathfunc::max {*}[lmap time [dict values $early] { expr {abs($time)} }]]
    puts [format "round %d: root gate branches within %.1f ps of the tree's timing" $round $worst]
    if {$worst <= $clock_balance_tolerance / 2.0 || $round == $clock_balance_rounds} break
    set changed 0
    dict for {name time} $early {
        set count [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0}]
        set more [expr {max(0, $count + round($time / $clock_delay_stage))}]
        if {$more != $count} {
            dict set stages $name $more
            delay_net [$block findNet $name] $more
            incr changed
        }
    }
    if {!$changed} break
    detailed_placement
}
dict for {name chain} $delay_chains {
    foreach buffer [lindex $chain 0] {
        set_dont_touch [get_cells [$buffer getName]]
    }
}
foreach gate $root_gates {
    $gate setPlacementStatus PLACED
}
set_dont_touch [get_cells root_gate_clock_buffer]

# AXI CLOCK
# axi_clk enters on a port of its own with its edges aligned to clk at the pins, and its small
# tree would clock the crossing registers far ahead of the core side. A chain behind the port
# brings its registers to the mean arrival of the clk registers.
set core_registers [register_pins clk]
set axi_registers [register_pins axi_clk]
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_stages 0
set stage_delay $clock_delay_stage
for {set round 1} {1} {incr round} {
    estimate_parasitics -placement
    set gap [expr {[mean_latency $core_registers] - [mean_latency $axi_registers]}]
    puts [format "round %d: axi_clk registers %.1f ps ahead of clk with %d delay buffers" $round $gap $axi_stages]
    if {$axi_stages > 0} {
        set stage_delay [expr {max(1.0, ($first_gap - $gap) / $axi_stages)}]
    } else {
        set first_gap $gap
    }
    set more [expr {max(0, round($first_gap / $stage_delay))}]
    if {$more == $axi_stages || $round == $clock_balance_rounds} break
    set axi_stages $more
    delay_net $axi_net $axi_stages
    detailed_placement
}
if {$axi_stages > 0} {
    foreach buffer [lindex [dict get $delay_chains [$axi_net getName]] 0] {
        set_dont_touch [get_cells [$buffer getName]]
    }
}

# PORT DELAYS FROM THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set core_times [lmap pin $core_registers { latency $pin }]
puts [format "clk registers before repair at SS: %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$core_times] [tcl::mathfunc::max {*}$core_times] [mean_latency $core_registers]]

# TIMING REPAIR
# Setup at SS and hold at FF in one pass, with a hold margin for extraction. Registers and clock
# cells are held in place meanwhile, since a register moved along a late path stretches its leaf
# of the tree.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK")} {
            lappend held $inst
            break
        }
    }
}
foreach inst $held {
    $inst setPlacementStatus FIRM
}
# Setup and hold are repaired in one call, which lets hold take setup slack that setup repair
# wins back; repaired apart, hold was left 11.7 to 37.1 ps short at 11 to 18 ends (runs 20, 21).
allow_delay_cells 1
repair_timing -hold_margin $hold_margin
allow_delay_cells 0
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
puts "cells held during repair: [llength $held]"

# FIGURES
estimate_parasitics -placement
foreach corner $corners {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
}
set core_mean [mean_latency $core_registers]
set core_times [lmap pin $core_registers { latency $pin }]
set gate_times [lmap pin $gate_pins { latency $pin }]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            lappend macro_pins [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        }
    }
}
set macro_times [lmap pin $macro_pins { latency $pin }]
set slew 0.0
foreach pin [concat $core_registers $axi_registers $macro_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts [format "clk registers at SS: %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$core_times] [tcl::mathfunc::max {*}$core_times] $core_mean]
puts [format "axi_clk registers at SS: mean %.1f ps" [mean_latency $axi_registers]]
puts [format "root clock gates at SS: %.1f to %.1f ps" [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
puts [format "macro clock pins at SS: %.1f to %.1f ps from the register mean" \
    [expr {[tcl::mathfunc::min {*}$macro_times] - $core_mean}] [expr {[tcl::mathfunc::max {*}$macro_times] - $core_mean}]]
puts [format "register and macro clock slew at SS: %.1f ps at most" $slew]
puts [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts [format "hold at FF: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]

write_db $flow_dir/9_cts.odb
write_def $flow_dir/9_cts.def
