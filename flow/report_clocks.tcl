set input [expr {[info exists ::env(FLOW_INPUT)] ? $::env(FLOW_INPUT) : "final"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# PARASITICS
# The stage's extracted parasitics where it wrote them, else estimates from the placement.
set extracted [file exists $flow_dir/$input.spef]
if {$extracted} {
    read_spef $flow_dir/$input.spef
} else {
    estimate_parasitics -placement
}
read_sdc $::env(SDC)

# Rising arrival at a clock pin, midway between early and late.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# One line for a group of clock pins: the mean arrival, the first and last arrival from a
# reference (the group's own mean unless given), and the worst slew.
proc summary {label pins {reference ""}} {
    if {![llength $pins]} {
        error "no clock pins among the $label"
    }
    set times [lmap pin $pins { arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$reference eq ""} {
        set reference $mean
    }
    set slews [lmap pin $pins { slew $pin }]
    set worst [lindex [lsort -real -decreasing -indices $slews] 0]
    lappend ::lines [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f  %s" $label [llength $pins] $mean \
        [expr {[tcl::mathfunc::min {*}$times] - $reference}] [expr {[tcl::mathfunc::max {*}$times] - $reference}] \
        [lindex $slews $worst] [get_full_name [lindex $pins $worst]]]
    return $mean
}

# CLOCK PINS
set blocks {}
set root_gates {}
set macro_gates {}
set leaf_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        dict set blocks $name 1
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
        if {[regexp {(^|\.)u_\w*gate\.u_icg$} $name]} {
            lappend root_gates $pin
        } elseif {[regexp $macro_gate_pattern $name]} {
            lappend macro_gates $pin
        } else {
            lappend leaf_gates $pin
        }
    }
}
set registers {}
set macros {}
foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        if {![dict exists $blocks [get_full_name [get_cells -of_objects $pin]]]} {
            dict lappend registers $clock $pin
        }
    }
}
foreach name [dict keys $blocks] {
    lappend macros {*}[get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock"]
}

# The mode is the name of the constraints file (func, shift).
set mode [file rootname [file tail $::env(SDC)]]
set lines {}
lappend lines "clock pins at $corner in $mode mode, [expr {$extracted ? "extracted" : "placed"}] (ps; arrival midway between early and late)"
lappend lines ""
lappend lines [format "%-22s %6s %8s %8s %8s %8s  %s" "" pins mean first last slew "worst slew at"]
set core_mean [summary "clk registers" [dict get $registers clk]]
summary "axi_clk registers" [dict get $registers axi_clk] $core_mean
summary "macros" $macros $core_mean
summary "root clock gates" $root_gates
if {[llength $macro_gates]} {
    summary "macro clock gates" $macro_gates
}
summary "leaf clock gates" $leaf_gates
lappend lines "" "First and last count from the clk registers' mean for registers and macros, and from the"
lappend lines "group's own mean for clock gates. report_clock_skew counts the clock gates too."
lappend lines ""
foreach clock [dict keys $registers] {
    with_output_to_variable text { report_clock_skew -clock $clock -digits 1 }
    lappend lines [string trimright $text]
}

set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
