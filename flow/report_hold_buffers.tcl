# Hold buffers of a database by endpoint class: each buffer that hold repair made (named hold*)
# is followed through the buffers behind it to the pins that it delays, and counted once under
# the class of the first such pin, with the chain it belongs to. FLOW_INPUT names the stage
# (final by default) and REPORT the file written.
set input [expr {[info exists ::env(FLOW_INPUT)] ? $::env(FLOW_INPUT) : "final"}]
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc is_hold {inst} {
    regexp {^hold\d+$} [$inst getName]
}

# Class of a pin that a hold buffer delays.
proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set cell [$master getName]
    if {[$master isBlock]} {
        set kind [expr {[string match fakeram* $cell] ? "256x64 macro" : "64x64 register file"}]
        if {[regexp {^(ce_in|we_in|ren_in|wen_in)$} $pin]} {
            return "$kind, enables"
        } elseif {[regexp {^(addr_in|raddr_in|waddr_in)} $pin]} {
            return "$kind, addresses"
        }
        return "$kind, data"
    } elseif {[string match SDF* $cell]} {
        return [expr {$pin eq "SI" ? "register scan input" : ($pin eq "SE" ? "register scan enable" : "register data")}]
    } elseif {[string match ICG* $cell]} {
        return "clock gate enable"
    }
    # A buffer in front of logic delays the paths through it to some register or macro.
    return "combinational logic input"
}

# The pins behind a net, through hold buffers.
proc loads_behind {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            lappend pins {*}[loads_behind [[$inst findITerm Y] getNet]]
        } else {
            lappend pins $iterm
        }
    }
    if {![llength $pins] && [llength [$net getBTerms]]} {
        lappend pins "port"
    }
    return $pins
}

set classes [dict create]
set cells [dict create]
set chains [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    dict incr cells [[$inst getMaster] getName]
    set pins [loads_behind [[$inst findITerm Y] getNet]]
    set class [expr {[llength $pins] == 0 ? "no load" : ([lindex $pins 0] eq "port" ? "output port" : [endpoint_class [lindex $pins 0]])}]
    dict incr classes $class
    # A chain starts at a hold buffer whose input is not driven by another.
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_hold $driver]} {
        set length 0
        set at $inst
        while {$at ne ""} {
            incr length
            set next ""
            foreach iterm [[[$at findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} { set next [$iterm getInst] }
            }
            set at $next
        }
        dict lappend chains $class $length
    }
}

set lines {}
lappend lines "hold buffers of $input: $total"
lappend lines ""
lappend lines [format "%-40s %8s %8s %8s %8s" "endpoint class" buffers chains mean longest]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    set lengths [expr {[dict exists $chains $class] ? [dict get $chains $class] : {}}]
    set n [llength $lengths]
    lappend lines [format "%-40s %8d %8d %8.2f %8d" $class $count $n \
        [expr {$n ? double([tcl::mathop::+ {*}$lengths]) / $n : 0.0}] [expr {$n ? [tcl::mathfunc::max {*}$lengths] : 0}]]
}
lappend lines "" [format "%-40s %8s" cell buffers]
foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
    lappend lines [format "%-40s %8d" $cell $count]
}
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
