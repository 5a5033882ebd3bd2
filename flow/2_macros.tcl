set input 1_floorplan
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS BY NAME
# Flattening may change the separator and escape the brackets, so match loosely.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram_256x64" && [regexp {^lht\W+(\d+)\W.*u_macro$} $name -> bank]} {
        set lht($bank) $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {^apt\W+(\d+)\W.*u_macro$} $name -> bank]} {
        set apt($bank) $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp {^vb\W+(\d+)\W.*u_(addr|data)_sram\W.*u_macro$} $name -> bank kind]} {
        set vb($bank,$kind) $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp {u_checkpoint\W.*u_macro$} $name]} {
        set checkpoint $inst
    } else {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[array size lht] != 8 || [array size apt] != 16 || [array size vb] != 8 || ![info exists checkpoint]} {
    error "expected 8 LHT, 16 APT, 8 value-buffer and 1 checkpoint macros, found\
        [array size lht], [array size apt], [array size vb] and [info exists checkpoint]"
}

set ram_width [expr {double([[$lht(0) getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[$lht(0) getMaster] getHeight]) / $dbu}]
set file_width [expr {double([[$checkpoint getMaster] getWidth]) / $dbu}]
set file_height [expr {double([[$checkpoint getMaster] getHeight]) / $dbu}]
set ram_pair [expr {2 * $ram_width + $pin_channel}]
set file_pair [expr {2 * $file_width + $pin_channel}]

# FACING PAIRS
# Every signal pin sits on a macro's left edge, so the left macro of a pair is mirrored and the
# two face a pin channel between them.
set pairs {}
proc place_pair {left right x y} {
    global pin_channel pairs dbu
    set width [expr {double([[$left getMaster] getWidth]) / $dbu}]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $pin_channel}] $y] -orientation R0
    lappend pairs [list $left $right]
}

# Placement snaps each macro to the pin tracks, so a macro against the top edge asks for a
# place one track lower to stay inside the core. Macros stacked in a column keep a small gap:
# their M4 blockages count as wide metal, and pins next to a shared edge are out of reach.
set top_edge [expr {$core_top - 0.048}]

# WEST COLUMN: CHECKPOINT, APT 0-3
# These pairs stay stacked. Below the checkpoint a gap like the east column's would come out of
# the 22 um that the channel mouths of APT 2-3 and APT 8-9 share, and routes worse.
place_macro -macro_name [$checkpoint getName] -location [list $core_left [expr {$top_edge - $file_height}]] -orientation MY
set stack_top [expr {$top_edge - $file_height - $group_gap}]
place_pair $apt(0) $apt(1) $core_left [expr {$stack_top - $ram_height}]
place_pair $apt(2) $apt(3) $core_left [expr {$stack_top - 2 * $ram_height - $stack_gap}]
set groups [list [list $checkpoint] [list $apt(0) $apt(1) $apt(2) $apt(3)]]

# EAST COLUMN: APT 4-7
# The two pairs stand apart. Stacked, the upper pair's pin channel could only be left through
# the lower one's or over the macros on M6, and its update logic and macro pins ask for more
# tracks than that. The gap gives each channel a mouth of its own towards the core.
set east [expr {$core_right - $ram_pair}]
place_pair $apt(4) $apt(5) $east [expr {$top_edge - $ram_height}]
place_pair $apt(6) $apt(7) $east [expr {$top_edge - 2 * $ram_height - $column_gap}]
lappend groups [list $apt(4) $apt(5)] [list $apt(6) $apt(7)]

# NORTH ROW: LHT 0-7
set row_left [expr {$core_left + $ram_pair + $group_gap}]
set row_right [expr {$east - $group_gap}]
set row_gap [expr {($row_right - $row_left - 4 * $ram_pair) / 3.0}]
if {$row_gap < $group_gap} {
    error [format "the LHT row is %.1f um short" [expr {3 * ($group_gap - $row_gap)}]]
}
for {set pair 0} {$pair < 4} {incr pair} {
    set left $lht([expr {2 * $pair}])
    set right $lht([expr {2 * $pair + 1}])
    place_pair $left $right [expr {$row_left + $pair * ($ram_pair + $row_gap)}] [expr {$top_edge - $ram_height}]
    lappend groups [list $left $right]
}

# SOUTH ROW: APT 8-11, VALUE BUFFER, APT 12-15
place_pair $apt(8) $apt(9) $core_left $core_bottom
place_pair $apt(10) $apt(11) [expr {$core_left + $ram_pair + $group_gap}] $core_bottom
place_pair $apt(12) $apt(13) [expr {$core_right - 2 * $ram_pair - $group_gap}] $core_bottom
place_pair $apt(14) $apt(15) [expr {$core_right - $ram_pair}] $core_bottom
lappend groups [list $apt(8) $apt(9)] [list $apt(10) $apt(11)] [list $apt(12) $apt(13)] [list $apt(14) $apt(15)]

# The value buffer is two columns of pairs stacked two high in the middle of the south edge:
# banks 0 and 1 on the left and 2 and 3 on the right, each bank over its own pipe's pins. The
# levels stand apart, since the pin channels' logic otherwise reaches the core only over the
# data macros on M6, which overflowed there.
set buffer_left [expr {($core_left + $core_right - 2 * $file_pair - $group_gap) / 2.0}]
foreach {bank column level} {0 0 0 1 0 1 2 1 0 3 1 1} {
    place_pair $vb($bank,addr) $vb($bank,data) \
        [expr {$buffer_left + $column * ($file_pair + $group_gap)}] [expr {$core_bottom + $level * ($file_height + $buffer_level_gap)}]
}
lappend groups [list $vb(0,addr) $vb(0,data) $vb(1,addr) $vb(1,data)] [list $vb(2,addr) $vb(2,data) $vb(3,addr) $vb(3,data)]

# OUTLINES
proc outline {insts} {
    set box {}
    foreach inst $insts {
        set bbox [$inst getBBox]
        set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {![llength $box]} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    return $box
}
set outlines [lmap group $groups { outline $group }]
for {set i 0} {$i < [llength $outlines]} {incr i} {
    lassign [lindex $outlines $i] x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < [llength $outlines]} {incr j} {
        lassign [lindex $outlines $j] u1 v1 u2 v2
        if {($x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2)} {
            error "macro groups $i and $j overlap"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# HALOS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# BLOCKAGES
# A gap under 12 um between two macro groups would fill with cells whose wires then crowd the
# gap's mouths, so global placement is kept out of it. The blockage is soft because the gap's
# rows hold taps. Gaps wider than that are routing and placement room.
set narrow [expr {round(12.0 * $dbu)}]
for {set i 0} {$i < [llength $outlines]} {incr i} {
    lassign [lindex $outlines $i] x1 y1 x2 y2
    for {set j 0} {$j < [llength $outlines]} {incr j} {
        lassign [lindex $outlines $j] u1 v1 u2 v2
        if {$u1 >= $x2 && $u1 - $x2 < $narrow && max($y1, $v1) < min($y2, $v2)} {
            create_blockage -soft -region [lmap value [list $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}]] { expr {double($value) / $dbu} }]
        }
        if {$v1 >= $y2 && $v1 - $y2 < $narrow && max($x1, $u1) < min($x2, $u2)} {
            create_blockage -soft -region [lmap value [list [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1] { expr {double($value) / $dbu} }]
        }
    }
}

# APT UPDATE LOGIC
# Each APT bank's update logic stays in the pin channel of its pair, where the late change will
# land. Other cells may share the channel at the placement density, so about a third of it
# stays free. A density cap on the channel would stop the legalizer.
foreach pair $pairs {
    lassign $pair left right
    set names [lmap inst $pair { string map {\\ {}} [$inst getName] }]
    if {![regexp {^apt\W+(\d+)\W} [lindex $names 0] -> first] || ![regexp {^apt\W+(\d+)\W} [lindex $names 1] -> second]} continue
    set region [odb::dbRegion_create $block apt_channel_${first}_${second}]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$right getBBox] yMax]
    set group [odb::dbGroup_create $region apt_update_${first}_${second}]
    set members 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^apt\\W+($first|$second)\\W.*u_update" $name]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "no update logic found for APT banks $first and $second"
    }
    puts "region apt_channel_${first}_${second}: $members cells"
}

write_db $flow_dir/2_macros.odb
write_def $flow_dir/2_macros.def
