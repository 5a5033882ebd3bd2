set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IMAGE_DEF)

# TILES
# Drawn whole at the README's size, every wire is at least a pixel wide, five to ten times its true
# width, and the M6 and M7 signal wires alone cover the cells and macros. Tiles at the viewer's
# largest width draw the wires near their true width, and the make rule scales them down.
set tiles [expr {[info exists ::env(IMAGE_TILES)] ? $::env(IMAGE_TILES) : 2}]
set tile_width 7200
set margin 6.0

# LAYERS
# Cells, macros and the signal and clock wiring on M2 to M7 are drawn. The supply nets, the M8 and
# M9 layers with their vias, the APT channels' region overlays and the instance names are not.
# Display options carry over from one image to the next, so every tile gets the whole list.
set options {}
foreach option {
    {Nets/Signal true} {Nets/Clock true} {Nets/Power false} {Nets/Ground false}
    {Layers/M8 false} {Layers/M9 false} {Layers/V7 false} {Layers/V8 false}
    {Misc/Regions false} {Misc/Instances/Names false}
} {
    lappend options -display_option $option
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($dbu) - $margin}]
set y0 [expr {[$die yMin] / double($dbu) - $margin}]
set x1 [expr {[$die xMax] / double($dbu) + $margin}]
set y1 [expr {[$die yMax] / double($dbu) + $margin}]
set dx [expr {($x1 - $x0) / $tiles}]
set dy [expr {($y1 - $y0) / $tiles}]

for {set row 0} {$row < $tiles} {incr row} {
    for {set col 0} {$col < $tiles} {incr col} {
        set xa [expr {$x0 + $col * $dx}]
        set ya [expr {$y1 - ($row + 1) * $dy}]
        save_image -width $tile_width -area [list $xa $ya [expr {$xa + $dx}] [expr {$ya + $dy}]] \
            {*}$options [format "%s_%02d_%02d.bmp" $::env(IMAGE_FILE) $row $col]
    }
}
