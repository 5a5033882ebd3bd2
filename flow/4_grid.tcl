set input 3_pins
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS
# Rows are cut two microns around every macro; each cell then lies within 12.5 um of a tap.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails with M2 followpins, M5 and M6 straps, and a mesh on M7, M8 and M9 that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.25
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.25
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened so that the V6 and V8 arrays keep the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 stripes: M5 straps cross them and meet the core's M6.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64} -voltage_domains CORE \
    -halo 1.0
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# BUMPS
# Flip-chip bumps on a 50 um pitch for each rail, set apart by a strap and half a pitch, each on
# an M9 strap of its rail. Sign-off reads them as source points.
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set channel [open $flow_dir/power_sources.toml w]
foreach net {VDD VSS} first {0 1} first_y {25.0 50.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set straps [lsort -real -unique $straps]
    set points {}
    foreach x [lrange $straps $first end] {
        if {[llength $points] && $x - $last_x < $bump_pitch - 1.0} continue
        set last_x $x
        for {set y $first_y} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
    }
    if {![llength $points]} {
        error "no M9 strap on $net"
    }
    puts $channel "sources.$net = \[[join $points {, }]\]"
    puts "$net: [llength $points] bumps on [llength $straps] straps"
}
close $channel

write_db $flow_dir/4_grid.odb
write_def $flow_dir/4_grid.def
