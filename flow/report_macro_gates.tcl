# Timing of each macro clock gate, by macro clock pin: the setup slack of the gate's enable at
# the corner given (SS by default), its hold slack at FF in a session of its own, the gate's
# clock arrival and the macro pin's, from the stage's extracted parasitics where it wrote them,
# else from the placement's estimate. FLOW_INPUT names the stage, REPORT the file written.
set input [expr {[info exists ::env(FLOW_INPUT)] ? $::env(FLOW_INPUT) : "final"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set extracted [file exists $flow_dir/$input.spef]
if {$extracted} {
    read_spef $flow_dir/$input.spef
} else {
    estimate_parasitics -placement
}
read_sdc $::env(SDC)
set side [expr {$corner eq "FF" ? "min" : "max"}]

set lines {}
lappend lines "macro clock gates of $input at $corner, [expr {$extracted ? "extracted" : "placed"}] (ps)"
lappend lines ""
lappend lines [format "%-44s %-5s %-10s %9s %9s %9s" "macro" "pin" "gate on" "$side slack" "gate clk" "pin clk"]
set count 0
set worst ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [string map {\\ {}} [$inst getName]]
    foreach pin_name {clk rclk wclk} {
        set pin [get_pins -quiet $macro/$pin_name]
        if {$pin eq ""} continue
        # The gate is two cells back: the macro gate's buffer drives the pin.
        set gate ""
        foreach path_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set buffer [get_cells -of_objects $path_pin]
            foreach gate_out [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]] -filter "direction == output"] {
                set cell [get_cells -of_objects $gate_out]
                if {[regexp $macro_gate_pattern [get_full_name $cell]]} { set gate $cell }
            }
        }
        if {$gate eq ""} {
            lappend lines [format "%-44s %-5s %-10s" $macro $pin_name "no gate"]
            continue
        }
        set enable [get_pins -of_objects $gate -filter "name == ENA"]
        set enable_net [get_full_name [get_nets -of_objects $enable]]
        set slack [get_property $enable slack_$side]
        set gate_clock [get_property [get_pins -of_objects $gate -filter "name == CLK"] arrival_max_rise]
        set pin_clock [get_property $pin arrival_max_rise]
        lappend lines [format "%-44s %-5s %-10s %9.1f %9.1f %9.1f" $macro $pin_name \
            [lindex [split [get_full_name $gate] .] end-1] $slack $gate_clock $pin_clock]
        incr count
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
}
lappend lines "" [format "gates: %d, worst %s slack of an enable: %.1f ps" $count $side $worst]
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
