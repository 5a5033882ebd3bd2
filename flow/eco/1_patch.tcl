set input closed
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] apt_inputs.tcl]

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
# The rule compares confidence with T' = max(T, 1), which folds "above 0" into the compare.
# The core copy's registers give ~T; ~T'0 = ~T0 & (T1 | T2), ~T'1 = ~T1, ~T'2 = ~T2.
set placement_group ""
set threshold {}
foreach bit {0 1 2} {
    lassign [source_net $sources "u_control.apt_copy\[$bit\]"] net inverted
    if {!$inverted} {
        error "u_control.apt_copy\[$bit\] drives Q, not QN"
    }
    dict set threshold $bit $net
}
set both_high [gate eco_threshold_both_high NAND2x1_ASAP7_75t_R [dict create A [dict get $threshold 1] B [dict get $threshold 2]]]
set low_threshold [gate eco_threshold_low AND2x2_ASAP7_75t_R [dict create A [dict get $threshold 0] B $both_high]]
set threshold_roots [dict create 0 $low_threshold 1 [dict get $threshold 1] 2 [dict get $threshold 2]]
set trunks {}
foreach bit {0 1 2} {
    set root [gate eco_threshold_trunk$bit BUFx8_ASAP7_75t_L [dict create A [dict get $threshold_roots $bit]]]
    foreach side {west east} {
        dict set trunks $side $bit [gate eco_threshold_$side$bit BUFx8_ASAP7_75t_L [dict create A $root]]
    }
}

# One buffer per bit in each channel, for the six rules there, fed from the side of the die that
# the channel lies on.
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set branches {}
set bank_groups {}
foreach group [$block getGroups] {
    if {![regexp {^apt_update_(\d+)_(\d+)$} [$group getName] -> first second]} continue
    set placement_group [$group getName]
    set boundary [lindex [[$group getRegion] getBoundaries] 0]
    set side [expr {[$boundary xMin] < $die_middle ? "west" : "east"}]
    foreach bit {0 1 2} {
        set net [gate eco_threshold_${first}_${second}_$bit BUFx4_ASAP7_75t_L [dict create A [dict get $trunks $side $bit]]]
        dict set branches $first $bit $net
        dict set branches $second $bit $net
    }
    dict set bank_groups $first $placement_group
    dict set bank_groups $second $placement_group
}

# RULE PATCH
# new(entry, tag, address) = old(entry, tag', address') with
#   confident = entry[63] & (entry[2:0] >= T')
#   tag'      = confident ? entry[62:48] : tag
#   address'0 = (confident & entry tag != tag) ? ~entry[3] : address[0]
# On a confident hit both tags are equal, so the tag select needs no compare. On a confident miss
# the old rule then sees a hit with a different address, which keeps tag and address and lowers
# the confidence.
set moved_pins 0
dict for {key ports} $rules {
    lassign $key bank rule
    set placement_group [dict get $bank_groups $bank]
    set prefix eco_${bank}_[string map {u_update_ ""} $rule]
    set signals [dict create prefix $prefix]
    foreach {name bit} {valid 63 confidence0 0 confidence1 1 confidence2 2 address_bit 3} {
        dict set signals $name [dict get $ports "entry $bit"]
    }
    for {set k 0} {$k < 15} {incr k} {
        dict set signals stored_tag$k [dict get $ports "entry [expr {48 + $k}]"]
        dict set signals tag$k [lindex [dict get $ports "tag $k"] 1]
    }
    dict set signals address0 [lindex [dict get $ports "address 0"] 1]

    # The read rule follows the macro's read data, the latest of its inputs, so its cells are SLVT.
    set vt [expr {$rule eq "u_update_read" ? "SL" : "L"}]

    # Tag inequality
    set differs {}
    for {set k 0} {$k < 15} {incr k} {
        lassign [lindex [dict get $signals stored_tag$k] 0] stored stored_inverted
        lassign [lindex [dict get $signals tag$k] 0] tag tag_inverted
        set master [expr {$stored_inverted == $tag_inverted ? "XOR2x1_ASAP7_75t_$vt" : "XNOR2x1_ASAP7_75t_$vt"}]
        lappend differs [gate ${prefix}_tag_differs$k $master [dict create A $stored B $tag]]
    }
    set any_differs {}
    foreach part {0 1 2} {
        set inputs [lrange $differs [expr {5 * $part}] [expr {5 * $part + 4}]]
        lappend any_differs [gate ${prefix}_tag_differs_any$part OR5x1_ASAP7_75t_$vt \
            [dict create A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3] E [lindex $inputs 4]]]
    }

    # Confident entry, in both polarities at once for the tag selects
    set at_least0 [gate ${prefix}_at_least0 OR2x2_ASAP7_75t_$vt [dict create A [signal confidence0 0] B [dict get $branches $bank 0]]]
    set at_least1 [gate ${prefix}_at_least1 MAJx2_ASAP7_75t_$vt [dict create A [signal confidence1 0] B [dict get $branches $bank 1] C $at_least0]]
    set at_least2 [gate ${prefix}_at_least2 MAJx2_ASAP7_75t_$vt [dict create A [signal confidence2 0] B [dict get $branches $bank 2] C $at_least1]]
    set confident [gate ${prefix}_confident AND2x4_ASAP7_75t_$vt [dict create A [signal valid 0] B $at_least2]]
    set not_confident [gate ${prefix}_not_confident NAND2x2_ASAP7_75t_$vt [dict create A [signal valid 0] B $at_least2]]
    set kept_miss [gate ${prefix}_kept_miss OA31x2_ASAP7_75t_$vt \
        [dict create A1 [lindex $any_differs 0] A2 [lindex $any_differs 1] A3 [lindex $any_differs 2] B1 $confident]]

    # Tag select, in the polarity that most of its pins read where both tags come in it
    for {set k 0} {$k < 15} {incr k} {
        lassign [dict get $ports "tag $k"] readers
        set inverted_readers [llength [lsearch -all -index 1 $readers 1]]
        set inverted [expr {2 * $inverted_readers > [llength $readers]}]
        if {![has_polarity tag$k $inverted] || ![has_polarity stored_tag$k $inverted]} {
            set inverted [lindex [dict get $signals tag$k] 0 1]
        }
        set selected [gate ${prefix}_tag$k AO22x2_ASAP7_75t_$vt \
            [dict create A1 $confident A2 [signal stored_tag$k $inverted] B1 $not_confident B2 [signal tag$k $inverted]]]
        set polarities [dict create $inverted $selected]
        foreach reader $readers {
            lassign $reader iterm reader_inverted
            if {![dict exists $polarities $reader_inverted]} {
                dict set polarities $reader_inverted [gate ${prefix}_tag${k}_[expr {$reader_inverted ? "n" : "p"}] \
                    INVx3_ASAP7_75t_$vt [dict create A $selected]]
            }
            $iterm disconnect
            $iterm connect [dict get $polarities $reader_inverted]
            incr moved_pins
        }
    }

    # Address bit 0: (kept_miss | address0) & ~(kept_miss & entry[3])
    set not_both [gate ${prefix}_address_guard NAND2x1_ASAP7_75t_$vt [dict create A $kept_miss B [signal address_bit 0]]]
    set address [gate ${prefix}_address0 OA21x2_ASAP7_75t_$vt [dict create A1 $kept_miss A2 [signal address0 0] B $not_both]]
    set polarities [dict create 0 $address]
    foreach reader [lindex [dict get $ports "address 0"] 0] {
        lassign $reader iterm reader_inverted
        if {![dict exists $polarities $reader_inverted]} {
            dict set polarities $reader_inverted [gate ${prefix}_address0_n INVx1_ASAP7_75t_$vt [dict create A $address]]
        }
        $iterm disconnect
        $iterm connect [dict get $polarities $reader_inverted]
        incr moved_pins
    }
}
puts "cells of the patch: [dict size $new_cells], pins moved to the new tag and address bits: $moved_pins"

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

# Order of a rule's cells for placement: the confidence compare, then each tag bit's compare and
# select side by side with the OR of its group of five, then address bit 0.
proc cell_order {name} {
    if {[regexp {_tag_differs(\d+)$} $name -> k]} {
        return [expr {100 + 10 * $k}]
    } elseif {[regexp {_tag(\d+)(_[np])?$} $name -> k]} {
        return [expr {101 + 10 * $k}]
    } elseif {[regexp {_tag_differs_any(\d)$} $name -> part]} {
        return [expr {145 + 50 * $part}]
    } elseif {[regexp {_(kept_miss|address_guard|address0|address0_n|address_bit_[np])$} $name]} {
        return 300
    }
    return 0
}

proc compare_order {a b} {
    expr {[cell_order $a] - [cell_order $b]}
}

# Each rule's cells go beside its own cells, in its channel where there is room.
set rule_targets {}
dict for {key -} $rules {
    lassign $key bank rule
    set names [lsort -command compare_order [lsearch -all -inline -glob [dict keys $new_cells] eco_${bank}_[string map {u_update_ ""} $rule]_*]]
    set group [dict get $new_cells [lindex $names 0]]
    set target [cell_centre [dict keys [dict get $cells $key]]]
    place_near $names $target $group
    dict lappend rule_targets $group $target
}

# The threshold's buffers go beside the rules that they feed, the two of each side between their
# channels, and its root beside the core copy.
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
    set names [lsearch -all -inline -glob [dict keys $new_cells] "eco_threshold_[string map {apt_update_ ""} $group]_*"]
    set target [mean_point $targets]
    place_near $names $target $group
    set side [expr {[lindex $target 0] < $die_middle ? "west" : "east"}]
    dict lappend side_targets $side $target
}
dict for {side targets} $side_targets {
    set target [mean_point $targets]
    place_near [lsearch -all -inline -glob [dict keys $new_cells] "eco_threshold_$side?"] $target ""
}
set root_names [lsearch -all -inline -regexp [dict keys $new_cells] {^eco_threshold_(both_high|low|trunk\d)$}]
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
