set input netlist
source [file join [file dirname [info script]] setup.tcl]

# CORE SIZE
# Synthesized cells and macros at the starting utilization, landscape, unless frozen.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
# The outline is frozen at the netlist of release 1.0 (the specification's outline goal), so a
# later netlist keeps that core and only reports its own utilization in it.
if {[info exists core_frozen]} {
    lassign $core_frozen core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [expr {$row_height * round(sqrt($core_area / $core_aspect) / $row_height)}]
    set core_width [expr {$site_width * round($core_aspect * $core_height / $site_width)}]
}
puts [format "core: cells %.1f um2, macros %.1f um2, %.2f x %.2f um, utilization %.1f%%, aspect %.3f" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
