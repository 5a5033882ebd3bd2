set input 4_grid
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# FLOPS TO SCAN FLOPS
# Each flop takes the scan flop of its size, edge and threshold (DFFHQNx2_ASAP7_75t_SL becomes
# SDFHx2_ASAP7_75t_SL). Both have QN only and no reset, so D, CLK and QN keep their nets. The
# twin has two more pins, which swapMaster refuses, so it is made anew under the old name.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    if {![regexp {^DFF(H|L)QN(x\d)_(ASAP7_75t_\w+)$} $master -> edge size suffix]} {
        error "[$inst getName]: $master has no scan twin"
    }
    set twin [$db findMaster SDF$edge${size}_$suffix]
    if {$twin eq "NULL"} {
        error "[$inst getName]: no SDF$edge${size}_$suffix in the libraries"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}
puts "scan flops: $swapped"

# LEAF CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. Shift needs every gate open,
# so those enables move to scan_en; the root gates keep what the RTL gives them.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL"} {
        $enable connect $scan_enable
        incr opened
        continue
    }
    set constant 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set constant 1
        }
    }
    if {$constant} {
        $enable disconnect
        $enable connect $scan_enable
        incr opened
    }
}
puts "leaf clock gates opened by scan_en: $opened"

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

global_connect

write_db $flow_dir/5_scan_swap.odb
write_def $flow_dir/5_scan_swap.def
