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
# M1 rails with M2 followpins, M5, M6 and M7 straps, and M8 and M9
# at the layers' widest with the spacing that wires of 1 um and wider need. M8 and M9 are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_strap_pitch / 2.0 - 0.544}] \
    -pitch $m7_strap_pitch -offset 2.0
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width $top_strap_width -spacing $top_strap_spacing \
        -pitch $top_strap_pitch -offset 2.0
}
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
# Flip-chip bumps on a square lattice with VDD and VSS alternating, centred on the die. A bump's
# pad joins every M9 strap of its rail under it, so sign-off gets a source point on each such
# strap every 2 um along the pad.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
foreach net {VDD VSS} {
    set straps($net) {}
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                }
            }
        }
    }
    set straps($net) [lsort -real -unique $straps($net)]
    set points($net) {}
    set bumps($net) 0
}
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
set reach [expr {$bump_pad / 2.0 - 1.0}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        incr bumps($net)
        foreach strap $straps($net) {
            if {abs($strap - $x) > $reach} continue
            for {set point [expr {$y - $reach}]} {$point <= $y + $reach + 1e-6} {set point [expr {$point + 2.0}]} {
                lappend points($net) [format {["M9", %.3f, %.3f]} $strap $point]
            }
        }
    }
}
set channel [open $flow_dir/power_sources.toml w]
foreach net {VDD VSS} {
    if {![llength $points($net)]} {
        error "no M9 strap of $net under a bump"
    }
    puts $channel "sources.$net = \[[join $points($net) {, }]\]"
    puts "$net: $bumps($net) bumps on a $bump_pitch um lattice, [llength $points($net)] source points"
}
close $channel

write_db $flow_dir/4_grid.odb
write_def $flow_dir/4_grid.def
