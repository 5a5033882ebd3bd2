set input closed
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] apt_inputs.tcl]
# The roots of each rule's select, lowering term and hit & same_address, from the survey of the
# closed netlist.
source $::env(ECO_RULE_ROOTS)

set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

# BEFORE
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]

# RULE INPUTS
# Every instance must give all 15 tag bits and address bit 0 with the pins that read them, and
# the entry bits that the patch reads; the table shows what was found.
set sources [source_insts $block]
set cells [rule_cells $block]
if {[dict size $cells] != 48} {
    error "[dict size $cells] instances of lap_apt_update found, not 48"
}
set rules {}
set failed 0
puts "rule inputs: bank rule, cells, tag bits, tag pins moved (own cells), mux roots, address 0 pins, entry bits"
foreach bank [lsort -integer [lsort -unique [lmap key [dict keys $cells] {lindex $key 0}]]] {
    foreach rule {u_update_read u_update_slot0 u_update_slot1} {
        set own [dict get $cells "$bank $rule"]
        set ports [rule_ports $block $sources $bank $rule $own]
        set tag_bits 0
        set moved 0
        set moved_own 0
        set roots 0
        for {set k 0} {$k < 15} {incr k} {
            lassign [dict get $ports "tag $k"] readers data count
            if {[llength $readers] && $data ne ""} {
                incr tag_bits
            }
            incr moved [llength $readers]
            incr roots $count
            foreach reader $readers {
                if {[dict exists $own [[[lindex $reader 0] getInst] getName]]} {
                    incr moved_own
                }
            }
        }
        lassign [dict get $ports "address 0"] address_readers address_data
        set entry_bits 0
        dict for {port nets} $ports {
            if {[lindex $port 0] eq "entry" && [llength $nets]} {
                incr entry_bits
            }
        }
        set ok [expr {$tag_bits == 15 && [llength $address_readers] > 0 && $address_data ne "" && $entry_bits == 20}]
        puts [format "rule inputs: %2d %-14s %3d %2d %3d (%2d) %2d %d %2d %s" $bank $rule [dict size $own] $tag_bits \
            $moved $moved_own $roots [llength $address_readers] $entry_bits [expr {$ok ? "" : "INCOMPLETE"}]]
        if {!$ok} {
            incr failed
        }
        dict set rules "$bank $rule" $ports
    }
}
if {$failed} {
    error "$failed rule instances lack a port bit that the patch needs"
}

# The global router follows every edit from here on, for the incremental route below.
global_route -start_incremental

# NEW CELLS
# Cells are named eco_<bank>_<rule>_<function>, and their output nets take the suffix _out.
set new_cells {}

proc add_cell {name master pins} {
    global block db new_cells placement_group
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "could not make $name ($master)"
    }
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    dict set new_cells $name $placement_group
    return $inst
}

proc add_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "could not make net $name"
    }
    return $net
}

# A cell and its output net, which Verilog cannot give the same name.
proc gate {name master pins} {
    set net [add_net ${name}_out]
    add_cell $name $master [dict replace $pins Y $net]
    return $net
}

# A signal in the wanted polarity: a net found for it, or an inverter of the first.
proc signal {key inverted} {
    global signals vt
    foreach item [dict get $signals $key] {
        if {[lindex $item 1] == $inverted} {
            return [lindex $item 0]
        }
    }
    set name [dict get $signals prefix]_${key}_[expr {$inverted ? "n" : "p"}]
    if {![dict exists $signals $name]} {
        dict set signals $name [gate $name INVx2_ASAP7_75t_$vt [dict create A [lindex [dict get $signals $key] 0 0]]]
    }
    dict get $signals $name
}

proc has_polarity {key inverted} {
    global signals
    expr {[lsearch -index 1 [dict get $signals $key] $inverted] >= 0}
}

# THRESHOLD
# The rule compares confidence with T' = max(T, 1), which folds "above 0" into the compare:
# ~T'0 = ~T0 & (T1 | T2), ~T'1 = ~T1, ~T'2 = ~T2. The core copy of T (u_control.apt_copy) sits
# beside the control logic, up to 250 um from the banks, and its path to the rules would stand in
# front of the address select, whose paths have 5 to 100 ps to spare. Each channel therefore gets
# its own copy of the three registers, clocked from the ungated clock tree as the core copy is and
# loaded from the same D nets, so that it holds the same value at every edge; the copies' D inputs
# have the whole period to come across the die. Every flop is a scan flop: the three copies of a
# channel join the clk chain of the chain flop nearest the channel's middle, after it, and take
# its successor's scan enable; the chain list of the closed layout is written again with them.
set placement_group ""
set copy_sources {}
foreach bit {0 1 2} {
    set register [dict get $sources "u_control.apt_copy\[$bit\]"]
    dict set copy_sources $bit [$register getName]
    dict set copy_d $bit [[$register findITerm D] getNet]
    dict set copy_clock $bit [[$register findITerm CLK] getNet]
}

# Leaf nets of the ungated tree: a driver chain of clock buffers up to the clock port, whose
# name is returned ("" for a net behind a clock gate).
proc ungated_port {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer [$inst getMaster]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set copy_port [ungated_port [dict get $copy_clock 0]]
foreach bit {0 1 2} {
    if {$copy_port eq "" || [ungated_port [dict get $copy_clock $bit]] ne $copy_port} {
        error "u_control.apt_copy\[$bit\] is not on the ungated tree of one clock port"
    }
}
set leaf_nets {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]] || [ungated_port $net] ne $copy_port} continue
    set driver [net_driver $net]
    lappend leaf_nets [list $net {*}[[$driver getInst] getLocation]]
}
puts "ungated leaf clock nets of $copy_port: [llength $leaf_nets]"

# The D nets reach the copies through a buffer tree: one buffer a bit beside the core copy, one
# each side of the die and one in each channel.
set trunks {}
foreach bit {0 1 2} {
    set root [gate eco_threshold_trunk$bit BUFx8_ASAP7_75t_L [dict create A [dict get $copy_d $bit]]]
    foreach side {west east} {
        dict set trunks $side $bit [gate eco_threshold_$side$bit BUFx8_ASAP7_75t_L [dict create A $root]]
    }
}

# The closed layout's chains, as {CLOCK NAMES} by chain number.
set chain_file [open $::env(ECO_CLOSED_CHAINS)]
set chains {}
foreach line [split [string trim [read $chain_file]] "\n"] {
    lassign [split $line "\t"] chain clock position name
    if {![dict exists $chains $chain]} {
        dict set chains $chain [list $clock {}]
    }
    lassign [dict get $chains $chain] chain_clock names
    if {$position != [llength $names] || $clock ne $chain_clock} {
        error "chain list: $line is out of order"
    }
    dict set chains $chain [list $clock [concat $names [list $name]]]
}
close $chain_file
set chain_places {}
dict for {chain item} $chains {
    lassign $item clock names
    if {$clock ne $copy_port} continue
    for {set index 0} {$index < [llength $names] - 1} {incr index} {
        set name [lindex $names $index]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "chain $chain: no flop $name"
        }
        lappend chain_places [list $chain $index {*}[$inst getLocation]]
    }
}

set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set branches {}
set bank_groups {}
set copy_clocks {}
foreach group [$block getGroups] {
    if {![regexp {^apt_update_(\d+)_(\d+)$} [$group getName] -> first second]} continue
    set placement_group [$group getName]
    set boundary [lindex [[$group getRegion] getBoundaries] 0]
    set side [expr {[$boundary xMin] < $die_middle ? "west" : "east"}]
    set centre_x [expr {([$boundary xMin] + [$boundary xMax]) / 2}]
    set centre_y [expr {([$boundary yMin] + [$boundary yMax]) / 2}]
    set best ""
    foreach leaf $leaf_nets {
        lassign $leaf net x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    dict set copy_clocks $placement_group [list [$best getName] [expr {$best_distance / 1000.0}]]
    # The chain flop nearest the middle, not the last of its chain, and its successor.
    set nearest ""
    foreach place $chain_places {
        lassign $place chain index x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [list $chain $index]
            set nearest_distance $distance
        }
    }
    lassign $nearest chain index
    lassign [dict get $chains $chain] clock names
    set successor [$block findInst [lindex $names [expr {$index + 1}]]]
    set scan_in [[$successor findITerm SI] getNet]
    set scan_enable [[$successor findITerm SE] getNet]
    set copies {}
    set copy_names {}
    foreach bit {0 1 2} {
        set d [gate eco_threshold_d_${first}_${second}_$bit BUFx4_ASAP7_75t_L [dict create A [dict get $trunks $side $bit]]]
        set q [add_net eco_threshold_copy_${first}_${second}_${bit}_qn]
        add_cell eco_threshold_copy_${first}_${second}_$bit SDFHx2_ASAP7_75t_L \
            [dict create CLK $best D $d SE $scan_enable SI $scan_in QN $q]
        set scan_in $q
        dict set copies $bit $q
        lappend copy_names eco_threshold_copy_${first}_${second}_$bit
    }
    [$successor findITerm SI] disconnect
    [$successor findITerm SI] connect $scan_in
    dict set chains $chain [list $clock [linsert $names [expr {$index + 1}] {*}$copy_names]]
    dict set copy_chains $placement_group [list $chain [lindex $names $index] [expr {$nearest_distance / 1000.0}]]
    # ~T'0 beside the copies; ~T'1 and ~T'2 straight from them.
    set both_high [gate eco_threshold_both_high_${first}_$second NAND2x1_ASAP7_75t_L [dict create A [dict get $copies 1] B [dict get $copies 2]]]
    set low [gate eco_threshold_low_${first}_$second AND2x2_ASAP7_75t_L [dict create A [dict get $copies 0] B $both_high]]
    foreach bit {0 1 2} net [list $low [dict get $copies 1] [dict get $copies 2]] {
        dict set branches $first $bit $net
        dict set branches $second $bit $net
    }
    dict set bank_groups $first $placement_group
    dict set bank_groups $second $placement_group
}
dict for {group clock} $copy_clocks {
    puts [format "threshold copies of %s: clock %s, its driver %.1f um from the channel's middle" $group {*}$clock]
    puts [format "threshold copies of %s: chain %d after %s, %.1f um from the channel's middle" $group {*}[dict get $copy_chains $group]]
}
set chain_file [open $flow_dir/scan_chains.txt w]
dict for {chain item} $chains {
    lassign $item clock names
    for {set index 0} {$index < [llength $names]} {incr index} {
        puts $chain_file "$chain\t$clock\t$index\t[lindex $names $index]"
    }
}
close $chain_file

# EDITS OF A ROOT'S DRIVER
# A cell that changes master keeps its name, place and pins' names.
proc swap_cell {cell master pins} {
    global db swapped_cells
    set master_cell [$db findMaster $master]
    if {[$master_cell getWidth] != [[$cell getMaster] getWidth]} {
        error "[$cell getName]: $master is not as wide as [[$cell getMaster] getName]"
    }
    $cell swapMaster $master_cell
    foreach {pin net} $pins {
        [$cell findITerm $pin] disconnect
        [$cell findITerm $pin] connect $net
    }
    dict set swapped_cells [$cell getName] 1
}

# A cell of another function takes the old one's output net; it goes into the old one's place
# where it is no wider, and beside it otherwise.
proc replace_cell {cell name master pins} {
    global block placement_group cell_targets placed_new
    set out [output_net $cell]
    lassign [$cell getLocation] x y
    set orient [$cell getOrient]
    set old_width [[$cell getMaster] getWidth]
    set ins {}
    foreach {pin net} $pins {
        lappend ins $pin $net
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $cell
    set new [add_cell $name $master [dict replace $ins Y $out]]
    if {[[$new getMaster] getWidth] <= $old_width} {
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        if {$placement_group ne ""} {
            [$block findGroup $placement_group] addInst $new
        }
        dict set placed_new $name 1
    } else {
        dict set cell_targets $name [list $x $y]
    }
}

# A gate after a cell: the cell drives a new net, and the gate of it and a second signal drives
# the old one.
proc insert_after {cell net name master other} {
    global cell_targets
    set iterm [lindex [lmap item [$cell getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}] 0]
    set inner [add_net ${name}_in]
    $iterm disconnect
    $iterm connect $inner
    add_cell $name $master [dict create A $inner B $other Y $net]
    dict set cell_targets $name [$cell getLocation]
}

# The nonzero-confidence term (A1 | A2) of an OA21 or OAI21 select, one for each pair of nets.
proc pair_or {cell} {
    upvar 1 nonzero_nets nonzero_nets prefix prefix vt vt index index
    set pair [list [[input_net $cell A1] getName] [[input_net $cell A2] getName]]
    if {![dict exists $nonzero_nets $pair]} {
        dict set nonzero_nets $pair [gate ${prefix}_nonzero$index OR2x2_ASAP7_75t_$vt \
            [dict create A [input_net $cell A1] B [input_net $cell A2]]]
    }
    dict get $nonzero_nets $pair
}

# The complement of the confident term for the selects, made once a rule when one needs it.
proc not_confident_select {} {
    upvar 1 not_confident_select_net net prefix prefix vt vt a1 a1 either2 either2 all2 all2
    if {![info exists net]} {
        set net [gate ${prefix}_not_confident_select AOI21x1_ASAP7_75t_$vt [dict create A1 $a1 A2 $either2 B $all2]]
    }
    return $net
}

# RULE PATCH
# The new rule differs from the old one only on a confident tag miss, where the entry keeps its
# tag and address and loses one confidence. With confident = entry[63] & (entry[2:0] >= T'), the
# patch changes three places of each rule, all behind its compares:
#   - the address select, hit & (confidence != 0), becomes hit & (confidence != 0) | confident:
#     its cell (an OR-AND of the confidence bits' terms and hit) becomes an AND-OR of the same
#     width, with the nonzero term from a new OR and the confident term on the fast input;
#   - the term that lowers confidence on a hit with another address, select & !same_address,
#     becomes select & !(hit & same_address): one pin of its cell moves from the address compare
#     to the rule's own hit & same_address net, so that a confident miss lowers confidence;
#   - each tag output bit becomes confident ? entry tag : tag, by an AND-OR in front of the pins
#     that take the rule's tag result; the tag compare keeps the input tag.
# The confident term folds the valid bit into the threshold compare, so that it takes three gate
# levels after the confidence bits, as many as the tag compare takes to hit.

# A cell of the compare: one of the rule's own cells other than a buffer or an inverter, or a cell
# whose fan-out reaches one within six levels.
proc compare_reader {inst own} {
    set queue [list [list $inst 0]]
    set seen [dict create [$inst getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item cell depth
        set master [$cell getMaster]
        if {[is_register $master]} continue
        if {[dict exists $own [$cell getName]] && ![is_buffer $master] && ![is_inverter $master]} {
            return 1
        }
        if {$depth >= 6} continue
        set net [output_net $cell]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set reader [$iterm getInst]
            if {[dict exists $seen [$reader getName]]} continue
            dict set seen [$reader getName] 1
            lappend queue [list $reader [expr {$depth + 1}]]
        }
    }
    return 0
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc net_readers {net} {
    set readers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend readers $iterm
        }
    }
    return $readers
}

# Mean place of some pins.
proc iterm_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

set moved_pins 0
set swapped_cells {}
set placed_new {}
set rule_places {}
set cell_targets {}
set patch_report {}
dict for {key ports} $rules {
    lassign $key bank rule
    set own [dict get $cells $key]
    set placement_group [dict get $bank_groups $bank]
    set prefix eco_${bank}_[string map {u_update_ ""} $rule]
    set rule_name "apt\\\[$bank\\\].u_bank.apt_rule.$rule"
    set signals [dict create prefix $prefix]
    foreach {name bit} {valid 63 confidence0 0 confidence1 1 confidence2 2} {
        dict set signals $name [dict get $ports "entry $bit"]
    }
    for {set k 0} {$k < 15} {incr k} {
        dict set signals stored_tag$k [dict get $ports "entry [expr {48 + $k}]"]
        dict set signals tag$k [lindex [dict get $ports "tag $k"] 1]
    }
    set vt SL

    # Confident term: a0 = v & (c0 | ~t0), a1 = v & MAJ(c1, ~t1, c0 | ~t0), a2 = v & MAJ(c2, ~t2, a1),
    # with v & MAJ(c, ~t, x) = (v & c & ~t) | ((v & x) & (c | ~t)). One copy drives the address
    # selects alone, one the tag selects, and the complement is made beside them.
    set a0 [gate ${prefix}_confident0 OA21x2_ASAP7_75t_$vt [dict create A1 [signal confidence0 0] A2 [dict get $branches $bank 0] B [signal valid 0]]]
    set either1 [gate ${prefix}_either1 OR2x2_ASAP7_75t_$vt [dict create A [signal confidence1 0] B [dict get $branches $bank 1]]]
    set all1 [gate ${prefix}_all1 AND3x1_ASAP7_75t_$vt [dict create A [signal valid 0] B [signal confidence1 0] C [dict get $branches $bank 1]]]
    set a1 [gate ${prefix}_confident1 AO21x2_ASAP7_75t_$vt [dict create A1 $a0 A2 $either1 B $all1]]
    set either2 [gate ${prefix}_either2 OR2x2_ASAP7_75t_$vt [dict create A [signal confidence2 0] B [dict get $branches $bank 2]]]
    set all2 [gate ${prefix}_all2 AND3x1_ASAP7_75t_$vt [dict create A [signal valid 0] B [signal confidence2 0] C [dict get $branches $bank 2]]]
    set confident_select [gate ${prefix}_confident_select AO21x2_ASAP7_75t_$vt [dict create A1 $a1 A2 $either2 B $all2]]
    set confident [gate ${prefix}_confident AO21x2_ASAP7_75t_$vt [dict create A1 $a1 A2 $either2 B $all2]]
    set not_confident [gate ${prefix}_not_confident AOI21x1_ASAP7_75t_$vt [dict create A1 $a1 A2 $either2 B $all2]]

    # Address select, lowering term and their copies, as the survey of the closed netlist found
    # them by function (flow/eco/rule_nets.py): each root's driver is changed, the rest follow it.
    #   select   OA21  (A1 | A2) & B  -> AO21 (A1 | A2) & B | confident     (same pins and width)
    #            AND2  A & B          -> a new AO21 A & B | confident
    #            other                -> an OR with confident after it
    #   ~select  OAI21                -> AOI21 with (A1 | A2), B, confident (same pins and width)
    #            AO21  A1 & A2 | B    -> OA21 (A1 & A2 | B) & ~confident     (same pins and width)
    #            NAND2 ~(A & B)       -> a new AOI21 ~(A & B | confident)
    #            other                -> an AND with ~confident after it
    #   lower    AOI21 ~(A1 & A2 | ~select) with A1 & A2 = same_address: A2 takes hit &
    #            same_address, so that it gives select & !(hit & same_address)
    #            other                -> a new NOR of ~select and hit & same_address
    set roots [dict get $rule_roots [list $bank $rule]]
    set both ""
    set complement ""
    set complements {}
    foreach root $roots {
        lassign $root net_name class inverted driver_name master
        if {$class eq "both"} {
            set both [$block findNet $net_name]
        } elseif {$class eq "select_complement"} {
            if {$complement eq ""} {
                set complement [$block findNet $net_name]
            }
            dict set complements [[$block findNet $net_name] getName] 1
        }
    }
    if {$both eq "" || $both eq "NULL"} {
        error "$rule_name: no hit & same_address net"
    }
    set select_kinds {}
    set index 0
    set nonzero_nets {}
    foreach root $roots {
        lassign $root net_name class inverted driver_name master
        if {$class ni {select lower}} continue
        set net [$block findNet $net_name]
        set cell [$block findInst $driver_name]
        if {$net eq "NULL" || $cell eq "NULL"} {
            error "$rule_name: no net $net_name or no cell $driver_name"
        }
        if {[[$cell getMaster] getName] ne $master} {
            error "$rule_name: $driver_name is a [[$cell getMaster] getName], not the $master of the survey"
        }
        if {$index == 0} {
            dict set rule_places $prefix [$cell getLocation]
        }
        incr index
        set kind [regsub {x\d+(p\d+)?_ASAP7_75t_(R|L|SL)$} $master ""]
        regexp {_ASAP7_75t_(R|L|SL)$} $master -> cell_vt
        regexp {x(\d+)_ASAP7} $master -> size
        if {$class eq "select" && !$inverted && $kind in {OA21}} {
            swap_cell $cell AO21x${size}_ASAP7_75t_$cell_vt [list A1 [pair_or $cell] A2 [input_net $cell B] B $confident_select]
        } elseif {$class eq "select" && $inverted && $kind in {OAI21}} {
            swap_cell $cell AOI21x${size}_ASAP7_75t_$cell_vt [list A1 [pair_or $cell] A2 [input_net $cell B] B $confident_select]
        } elseif {$class eq "select" && $inverted && $kind eq "AO21" && $size == 2} {
            set zero [gate ${prefix}_zero$index AND2x2_ASAP7_75t_$vt [dict create A [input_net $cell A1] B [input_net $cell A2]]]
            swap_cell $cell OA21x2_ASAP7_75t_$cell_vt [list A1 $zero A2 [input_net $cell B] B [not_confident_select]]
        } elseif {$class eq "select" && $kind in {AND2 NAND2}} {
            replace_cell $cell ${prefix}_select$index [expr {$inverted ? "AOI21x1" : "AO21x2"}]_ASAP7_75t_$vt \
                [list A1 [input_net $cell A] A2 [input_net $cell B] B $confident_select]
        } elseif {$class eq "select"} {
            insert_after $cell $net ${prefix}_select$index [expr {$inverted ? "AND2x2" : "OR2x2"}]_ASAP7_75t_$vt \
                [expr {$inverted ? [not_confident_select] : $confident_select}]
        } elseif {$class eq "lower" && !$inverted && $kind eq "AOI21" && $complement ne "" \
                  && [dict exists $complements [[input_net $cell B] getName]]} {
            [$cell findITerm A2] disconnect
            [$cell findITerm A2] connect $both
            set kind AOI21:A2
        } elseif {$class eq "lower" && $complement ne ""} {
            replace_cell $cell ${prefix}_lower$index [expr {$inverted ? "OR2x2" : "NOR2x1"}]_ASAP7_75t_$vt \
                [list A $complement B $both]
        } else {
            error "$rule_name: no patch for the $class root $net_name ($master)"
        }
        lappend select_kinds "$class[expr {$inverted ? "~" : ""}]:$kind"
    }
    set select_kind [join $select_kinds ,]
    unset -nocomplain not_confident_select_net



    # Tag selects, in front of the pins that take the tag result.
    set result_pins 0
    for {set k 0} {$k < 15} {incr k} {
        lassign [dict get $ports "tag $k"] readers
        set result_readers {}
        foreach reader $readers {
            if {![compare_reader [[lindex $reader 0] getInst] $own]} {
                lappend result_readers $reader
            }
        }
        if {![llength $result_readers]} {
            error "$rule_name: tag bit $k has no result reader"
        }
        set inverted_readers [llength [lsearch -all -index 1 $result_readers 1]]
        set inverted [expr {2 * $inverted_readers > [llength $result_readers]}]
        dict set cell_targets ${prefix}_tag$k [iterm_centre [lmap reader $result_readers {lindex $reader 0}]]
        set selected [gate ${prefix}_tag$k AO22x1_ASAP7_75t_$vt \
            [dict create A1 $confident A2 [signal stored_tag$k $inverted] B1 $not_confident B2 [signal tag$k $inverted]]]
        set polarities [dict create $inverted $selected]
        foreach reader $result_readers {
            lassign $reader iterm reader_inverted
            if {![dict exists $polarities $reader_inverted]} {
                set name ${prefix}_result_tag${k}_[expr {$reader_inverted ? "n" : "p"}]
                dict set cell_targets $name [dict get $cell_targets ${prefix}_tag$k]
                dict set polarities $reader_inverted [gate $name \
                    INVx2_ASAP7_75t_$vt [dict create A $selected]]
            }
            $iterm disconnect
            $iterm connect [dict get $polarities $reader_inverted]
            incr moved_pins
            incr result_pins
        }
    }
    lappend patch_report [format "%2d %-14s %3d  %s" $bank $rule $result_pins $select_kind]
}
# Inverters of the tag inputs go beside their tag select.
foreach name [dict keys $new_cells] {
    if {[regexp {^(eco_\d+_(?:read|slot0|slot1))_(?:stored_)?tag(\d+)_[np]$} $name -> prefix k]} {
        dict set cell_targets $name [dict get $cell_targets ${prefix}_tag$k]
    }
}
puts "rule patch: bank rule, tag result pins moved, roots changed (class:cell)"
foreach line $patch_report {
    puts "rule patch: $line"
}
puts "cells of the patch: [dict size $new_cells], cells swapped: [dict size $swapped_cells], pins moved to the new tag bits: $moved_pins"

# A netlist of the patch alone, unplaced, for a quick proof while the layout is worked on.
if {[info exists ::env(ECO_PATCH_NETLIST)]} {
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(ECO_PATCH_NETLIST)
    puts "netlist of the patch: $::env(ECO_PATCH_NETLIST)"
    exit
}

# PLACEMENT
# Each rule's cells go into runs of abutting fill nearest its own cells, in its channel where there
# is room. The fill of a run is taken out only as far as the new cells need, and the rest of it is
# moved up against them, so that few fill cells are taken out or added. Detailed placement then
# legalizes the new cells with every other cell FIRM.
set placement_start [clock seconds]
set dbu [$block getDbUnitsPerMicron]
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Placed cells by row, as {X_MIN X_MAX NAME IS_FILL}.
set row_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} continue
    set bbox [$inst getBBox]
    if {[$bbox yMax] - [$bbox yMin] > 300} continue
    dict lappend row_cells [$bbox yMin] [list [$bbox xMin] [$bbox xMax] [$inst getName] [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]]
}

# Runs of abutting fill cells, each {Y FILLS ASSIGNED REGION} with FILLS as {X_MIN X_MAX NAME}.
# A run ends at a channel's edge, and REGION names the channel's group that it lies in. Fill under
# a placement blockage or a macro's halo, and in a row that a channel's edge cuts, is left alone,
# since detailed placement puts no cell there.
proc fill_runs {region_boxes blockages} {
    global row_cells
    set runs {}
    dict for {y cells} $row_cells {
        set row_blockages {}
        foreach box $blockages {
            lassign $box x0 y0 x1 y1
            if {$y < $y1 && $y + 270 > $y0} {
                lappend row_blockages [list $x0 $x1]
            }
        }
        set row_regions {}
        dict for {group box} $region_boxes {
            lassign $box x0 y0 x1 y1
            if {$y >= $y0 && $y + 270 <= $y1} {
                lappend row_regions [list $x0 $x1 $group]
            } elseif {$y < $y1 && $y + 270 > $y0} {
                lappend row_blockages [list $x0 $x1]
            }
        }
        set run {}
        set run_region ""
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell left right name is_fill
            foreach span $row_blockages {
                if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                    set is_fill 0
                }
            }
            set region ""
            foreach span $row_regions {
                if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
                    set region [lindex $span 2]
                }
            }
            if {$is_fill && [llength $run] && $left == [lindex $run end 1] && $region eq $run_region} {
                lappend run [list $left $right $name]
                continue
            }
            if {[llength $run]} {
                lappend runs [list $y $run {} $run_region]
            }
            set run [expr {$is_fill ? [list [list $left $right $name]] : {}}]
            set run_region $region
        }
        if {[llength $run]} {
            lappend runs [list $y $run {} $run_region]
        }
    }
    return $runs
}

# Runs within reach of a target, outside every channel but the given one.
proc runs_near {target reach region} {
    global runs
    lassign $target target_x target_y
    set near {}
    for {set i 0} {$i < [llength $runs]} {incr i} {
        lassign [lindex $runs $i] y fills - run_region
        if {$run_region ne "" && $run_region ne $region} continue
        if {abs($y - $target_y) > $reach || [lindex $fills end 1] < $target_x - $reach || [lindex $fills 0 0] > $target_x + $reach} continue
        lappend near $i
    }
    return $near
}

# Cells given to the runs nearest the target. A run takes a set of cells exactly as wide as some
# of its DECAPx10 cells, so that these come out whole and leave no gap; the last few cells of a rule
# may leave one. The set is drawn from the next dozen cells in order, so that cells that connect
# stay close.
proc assign_cells {names candidates target exact} {
    global block wide_fill runs
    set window 11
    lassign $target target_x target_y
    set order {}
    foreach i $candidates {
        lassign [lindex $runs $i] y fills
        set x [expr {max([lindex $fills 0 0], min([lindex $fills end 1], $target_x))}]
        lappend order [list $i [expr {abs($x - $target_x) + abs($y - $target_y)}]]
    }
    set remaining $names
    set left_width 0
    foreach name $remaining {
        incr left_width [[[$block findInst $name] getMaster] getWidth]
    }
    foreach item [lsort -integer -index 1 $order] {
        set i [lindex $item 0]
        lassign [lindex $runs $i] y fills assigned region
        set wide_count 0
        foreach fill $fills {
            if {[lindex $fill 1] - [lindex $fill 0] == $wide_fill} {
                incr wide_count
            }
        }
        set used 0
        foreach name $assigned {
            incr used [[[$block findInst $name] getMaster] getWidth]
        }
        set room [expr {$wide_count * $wide_fill - $used}]
        if {$room <= 0} continue
        set fit(0) {}
        foreach name [lrange $remaining 0 $window] {
            set width [[[$block findInst $name] getMaster] getWidth]
            foreach sum [lsort -integer -decreasing [array names fit]] {
                set next [expr {$sum + $width}]
                if {$next <= $room && ![info exists fit($next)]} {
                    set fit($next) [concat $fit($sum) [list $name]]
                }
            }
        }
        set take ""
        for {set count $wide_count} {$count > 0} {incr count -1} {
            set sum [expr {$count * $wide_fill - $used}]
            if {$sum > 0 && [info exists fit($sum)]} {
                set take $sum
                break
            }
        }
        if {$take eq "" && (!$exact || $left_width <= $room)} {
            set take [lindex [lsort -integer -decreasing [array names fit]] 0]
        }
        if {$take ne "" && $take > 0} {
            lappend assigned {*}$fit($take)
            set left {}
            foreach name $remaining {
                if {$name ni $fit($take)} {
                    lappend left $name
                }
            }
            set remaining $left
            set left_width [expr {$left_width - $take}]
            lset runs $i [list $y $fills $assigned $region]
        }
        array unset fit
        if {[llength $remaining] == 0} {
            break
        }
    }
    return $remaining
}

# Cells placed within a reach that doubles until they fit, first into whole DECAPx10 cells only.
proc place_near {names target region} {
    global dbu
    foreach exact {1 0} {
        for {set reach [expr {10 * $dbu}]} {$reach <= 40 * $dbu} {set reach [expr {2 * $reach}]} {
            set names [assign_cells $names [runs_near $target $reach $region] $target $exact]
            if {[llength $names] == 0} {
                return
            }
        }
    }
    error "no room for [llength $names] cells near $target"
}

# Fill cells that the filler would put into a gap of so many sites.
proc gap_fill_count {sites} {
    set count 0
    foreach size {22 14 10 6 4 2 1} {
        incr count [expr {$sites / $size}]
        set sites [expr {$sites % $size}]
    }
    return $count
}

# Lays out one run: its new cells first, then the fill that stays, moved up against them, and the
# gap for the filler last. The fill taken out is the set that costs fewest cells taken out and put
# back into the gap. Detailed placement allows no gap of one site.
proc lay_run {run site_width} {
    global block row_orients removed_fill
    lassign $run y fills assigned region
    if {[llength $assigned] == 0} return
    set need 0
    foreach name $assigned {
        incr need [expr {[[[$block findInst $name] getMaster] getWidth] / $site_width}]
    }
    set best(0) {}
    set index 0
    foreach fill $fills {
        set sites [expr {([lindex $fill 1] - [lindex $fill 0]) / $site_width}]
        foreach sum [lsort -integer -decreasing [array names best]] {
            set next [expr {$sum + $sites}]
            if {![info exists best($next)] || [llength $best($next)] > [llength $best($sum)] + 1} {
                set best($next) [concat $best($sum) $index]
            }
        }
        incr index
    }
    set chosen ""
    foreach one_site_gap {0 1} {
        foreach sum [array names best] {
            if {$sum < $need || ($sum == $need + 1 && !$one_site_gap)} continue
            set cost [expr {[llength $best($sum)] + [gap_fill_count [expr {$sum - $need}]]}]
            if {$chosen eq "" || $cost < $chosen_cost} {
                set chosen $sum
                set chosen_cost $cost
            }
        }
        if {$chosen ne ""} break
    }
    set x [lindex $fills 0 0]
    foreach name $assigned {
        set inst [$block findInst $name]
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$region ne ""} {
            [$block findGroup $region] addInst $inst
        }
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    set x [expr {[lindex $fills 0 0] + $need * $site_width}]
    set index 0
    foreach fill $fills {
        set inst [$block findInst [lindex $fill 2]]
        if {$index in $best($chosen)} {
            lappend removed_fill [list [lindex $fill 2] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        } else {
            $inst setLocation $x $y
            set x [expr {$x + [lindex $fill 1] - [lindex $fill 0]}]
        }
        incr index
    }
}

proc cell_centre {names} {
    global block
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lassign [[$block findInst $name] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
}

# Mean place of the pins outside a set of new cells that their nets reach.
proc pin_centre {names} {
    global block new_cells
    set sum_x 0
    set sum_y 0
    set count 0
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
                set box [$other getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc group_box {name} {
    global block
    set boundary [lindex [[[$block findGroup $name] getRegion] getBoundaries] 0]
    list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]
}

set removed_fill {}
set wide_fill [[$db findMaster DECAPx10_ASAP7_75t_R] getWidth]   ;# the widest fill cell
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set region_boxes {}
foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        dict set region_boxes [$group getName] [group_box [$group getName]]
    }
}
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach inst [$block getInsts] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} continue
    set box [$inst getBBox]
    lappend blockages [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set runs [fill_runs $region_boxes $blockages]

# A rule's new address select goes where the old one stood, its confident term beside the select,
# and each tag select with its inverter beside the pins that take that tag bit.
set rule_targets {}
dict for {key -} $rules {
    lassign $key bank rule
    set prefix eco_${bank}_[string map {u_update_ ""} $rule]
    set names [lsearch -all -inline -glob [dict keys $new_cells] ${prefix}_*]
    set group [dict get $new_cells [lindex $names 0]]
    set target [dict get $rule_places $prefix]
    set near_select {}
    set own_targets {}
    foreach name [lsort $names] {
        if {[dict exists $cell_targets $name]} {
            lappend own_targets $name
        } elseif {![dict exists $placed_new $name]} {
            lappend near_select $name
        }
    }
    place_near $near_select $target $group
    foreach name $own_targets {
        place_near [list $name] [dict get $cell_targets $name] $group
    }
    dict lappend rule_targets $group $target
}

# A channel's threshold copies, their buffers and ~T'0 go beside the rules that they feed, the
# two buffers of each side between their channels, and the tree's root beside the core copy.
proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set side_targets {}
dict for {group targets} $rule_targets {
    set suffix [string map {apt_update_ ""} $group]
    set names [lsearch -all -inline -regexp [dict keys $new_cells] "^eco_threshold_(d|copy|tie|both_high|low)_${suffix}(_\\d)?\$"]
    set target [mean_point $targets]
    place_near $names $target $group
    set side [expr {[lindex $target 0] < $die_middle ? "west" : "east"}]
    dict lappend side_targets $side $target
}
dict for {side targets} $side_targets {
    set target [mean_point $targets]
    place_near [lsearch -all -inline -glob [dict keys $new_cells] "eco_threshold_$side?"] $target ""
}
set root_names [lsearch -all -inline -regexp [dict keys $new_cells] {^eco_threshold_trunk\d$}]
set target [pin_centre $root_names]
place_near $root_names $target ""

foreach run $runs {
    lay_run $run $site_width
}

set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
puts "placement of the new cells: [expr {[clock seconds] - $placement_start}] s, fill cells taken out: [llength $removed_fill]"

# ROUTING
# Nets whose pins changed lose their wires. The incremental global route then routes them and the
# new nets, and the detailed router routes what has no wires.
set route_start [clock seconds]
set rerouted 0
set new_nets 0
dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[dict exists $pins_before $name]} {
        incr rerouted
    } else {
        incr new_nets
    }
}
# A swapped cell keeps its pins' names, but not their shapes.
foreach name [dict keys $swapped_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
global_route -end_incremental
puts "nets routed again: $rerouted, new nets: $new_nets"

# FILL
global_connect
check_placement

file mkdir $flow_dir/reports
file delete $flow_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $flow_dir/reports/eco_route_drc.rpt -verbose 1
puts "routing: [expr {[clock seconds] - $route_start}] s"
file delete $flow_dir/reports/eco_drc.rpt
drt::check_drc -output_file $flow_dir/reports/eco_drc.rpt
puts "router violations: [lindex [count_markers $flow_dir/reports/eco_drc.rpt] 0]"
puts "antenna violations: [check_antennas]"

# CHANGES
# Cells added, removed and resized against the closed database, fill apart.
set changes [dict create logic_added 0 logic_removed 0 logic_resized 0 fill_added 0 fill_removed 0]
set fill_masters {}
foreach master [$db getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] eq "CORE_SPACER"} {
            dict set fill_masters [$cell getName] 1
        }
    }
}
set names_after {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set names_after $name 1
    set kind [expr {[dict exists $fill_masters $master] ? "fill" : "logic"}]
    if {![dict exists $masters_before $name]} {
        dict incr changes ${kind}_added
    } elseif {[dict get $masters_before $name] ne $master} {
        dict incr changes logic_resized
    }
}
dict for {name master} $masters_before {
    if {![dict exists $names_after $name]} {
        dict incr changes [expr {[dict exists $fill_masters $master] ? "fill" : "logic"}]_removed
    }
}
set logic_before [llength [lsearch -all -inline -not [lmap master [dict values $masters_before] {
    expr {[dict exists $fill_masters $master] || [string match TAPCELL* $master] ? "" : $master}}] ""]]
set logic_changed [expr {[dict get $changes logic_added] + [dict get $changes logic_removed] + [dict get $changes logic_resized]}]
set all_changed [expr {$logic_changed + [dict get $changes fill_added] + [dict get $changes fill_removed]}]
puts "cells in the closed database: [dict size $masters_before], without fill and taps: $logic_before"
puts [format "cells added %d, removed %d, resized %d (%.2f %% of %d); fill added %d, removed %d (all changes %.2f %%)" \
    [dict get $changes logic_added] [dict get $changes logic_removed] [dict get $changes logic_resized] \
    [expr {100.0 * $logic_changed / $logic_before}] $logic_before [dict get $changes fill_added] [dict get $changes fill_removed] \
    [expr {100.0 * $all_changed / $logic_before}]]

write_db $flow_dir/1_patch.odb
puts "stage time: [expr {[clock seconds] - $start}] s"
