set input 6_global_place
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# BACK THROUGH BUFFERS
proc source_of {net} {
    set inverted 0
    while {1} {
        set out [driver $net]
        if {$out eq ""} {
            return [list $net "" $inverted]
        }
        set inst [$out getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [list $net $out $inverted]
        }
        if {[string match *INV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# CLOCK OF EACH SCAN FLOP
# Back from the clock pin through buffers, inverters and clock gates to a port.
proc clock_of {net} {
    global clock_cache
    if {[info exists clock_cache($net)]} {
        return $clock_cache($net)
    }
    lassign [source_of $net] root out inverted
    if {$out eq ""} {
        set ports [$root getBTerms]
        set clock [expr {[llength $ports] ? "[[lindex $ports 0] getName]:$inverted" : "none"}]
    } elseif {[string match ICG* [[[$out getInst] getMaster] getName]]} {
        set clock [clock_of [[[$out getInst] findITerm CLK] getNet]]
        if {$clock ne "none"} {
            lassign [split $clock :] port parity
            set clock "$port:[expr {$parity ^ $inverted}]"
        }
    } else {
        set clock "none"
    }
    set clock_cache($net) $clock
    return $clock
}

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF(H|L)} $master -> edge]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? "none" : [clock_of $clock_net]}]
    if {$clock eq "none"} {
        error "[$inst getName]: its clock comes from no port"
    }
    dict set flops $inst "$clock:$edge"
}

# RESET SYNCHRONIZERS
# A synchronizer's first stage is chained right before its second, so no chain ends on it and
# its output reaches nothing but the second stage.
set follows {}
foreach inst [dict keys $flops] {
    if {![regexp {reset_sync|rst_sync} [$inst getName]]} continue
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL"} continue
    lassign [source_of $data_net] root out inverted
    if {$out ne "" && [dict exists $flops [$out getInst]] && [regexp {reset_sync|rst_sync} [[$out getInst] getName]]} {
        dict set follows [$out getInst] $inst
    }
}
puts "reset synchronizers: [dict size $follows]"

# UNITS BY CLOCK
# A unit is a flop, or a synchronizer's two stages, placed where its first flop stands.
set second_stages [dict values $follows]
set domains {}
dict for {inst clock} $flops {
    if {$inst in $second_stages} continue
    set members [list $inst]
    if {[dict exists $follows $inst]} {
        lappend members [dict get $follows $inst]
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}
if {[lsort [dict keys $domains]] ne [list axi_clk:0:H clk:0:H]} {
    error "scan flops on clocks [dict keys $domains]; chains are planned for rising clk and axi_clk"
}

# CLOCK GROUPS
# The flops behind one leaf clock gate of synthesis share a gated net, which the tree stage
# clocks as one; flops of two gates can arrive tens of ps apart. A flop whose clock net holds
# few flops is keyed by that net's middle, so that the flops of one gate follow each other in a
# chain and a scan input is clocked with the output that feeds it; others by their own place.
set group_of {}
set group_middle {}
set clock_nets {}
dict for {inst clock} $flops {
    dict lappend clock_nets [[$inst findITerm CLK] getNet] $inst
}
dict for {net members} $clock_nets {
    if {[llength $members] > $scan_group_flops} continue
    set xs {}
    foreach inst $members {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        dict set group_of $inst [$net getName]
    }
    dict set group_middle [$net getName] [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
}
puts "clock groups kept together in chains: [dict size $group_middle]"

# CHAINS
# Chain 0 takes the axi_clk registers. The clk registers go in equal shares, by x, to the other
# chains, and each chain runs through its strip in bands of 5 um, turning at the end of each.
# Within a band a unit goes by its clock group's middle, then by its own place.
proc serpentine {units} {
    global dbu group_of group_middle
    set band [expr {5.0 * $dbu}]
    set keyed [lmap unit $units {
        set row [expr {int([lindex $unit 1] / $band)}]
        set first [lindex $unit 2 0]
        set x [lindex $unit 0]
        set key [expr {[dict exists $group_of $first] ? [dict get $group_middle [dict get $group_of $first]] : $x}]
        set sign [expr {$row % 2 ? -1 : 1}]
        list [expr {$row * 1e7 + $sign * $key}] [expr {$sign * $x}] [lindex $unit 2]
    }]
    set order {}
    foreach unit [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

set chains [list [serpentine [dict get $domains axi_clk:0:H]]]
set core_units [lsort -integer -index 0 [dict get $domains clk:0:H]]
set core_flops 0
foreach unit $core_units {
    incr core_flops [llength [lindex $unit 2]]
}
set share [expr {double($core_flops) / ($scan_chains - 1)}]
set strip {}
set count 0
set chain 1
foreach unit $core_units {
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= round($chain * $share) && $chain < $scan_chains - 1} {
        lappend chains [serpentine $strip]
        set strip {}
        incr chain
    }
}
lappend chains [serpentine $strip]
if {[llength $chains] != $scan_chains} {
    error "made [llength $chains] chains, not $scan_chains"
}

# STITCHING
# scan_in[i] feeds the first flop's SI, each QN the next SI, and the last QN drives scan_out[i].
# The RTL ties scan_out low: a buffer or tie cell that served that port alone goes.
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}
proc constant {net} {
    lassign [source_of $net] root out inverted
    return [expr {$out ne "" && [string match TIE* [[[$out getInst] getMaster] getName]]}]
}
proc remove_constant_driver {port} {
    set net [$port getNet]
    if {$net eq "NULL"} return
    if {[driver $net] ne "" && ![constant $net]} {
        error "[$port getName] is driven by logic, not by a constant"
    }
    $port disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        set out [driver $net]
        set next "NULL"
        if {$out ne ""} {
            set inst [$out getInst]
            set input [$inst findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

set report [open $flow_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
    set members [lindex $chains $index]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no port scan_in\[$index\] or scan_out\[$index\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
        set net [output_net $inst]
    }
    remove_constant_driver $scan_out
    $scan_out connect $net
    set clock [lindex [split [dict get $flops [lindex $members 0]] :] 0]
    puts [format "chain %2d: %-7s %5d flops" $index $clock [llength $members]]
    foreach inst $members position [lsearch -all $members *] {
        puts $report "$index\t$clock\t$position\t[$inst getName]"
    }
}
close $report

write_db $flow_dir/7_scan_chains.odb
write_def $flow_dir/7_scan_chains.def
