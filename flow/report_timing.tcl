set input 8_detail_place
source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]
set channel [open $::env(REPORT) w]
puts $channel [format "%s at %s, placed, ideal clocks: WNS %.1f ps, TNS %.1f ps" \
    $check $corner [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
puts $channel ""
close $channel
report_checks -path_delay $side -group_path_count 20 -format end >> $::env(REPORT)
report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
