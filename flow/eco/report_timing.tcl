set input $::env(ECO_REPORT_STAGE)
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. setup.tcl]

# EXTRACTED TIMING
# In a session of its own, since extraction drops the router's patches from the database.
read_extracted $input
set report [open $::env(REPORT) w]
puts $report [format "setup at SS, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS]]
puts $report [format "hold at FF, extracted: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]

# RULE PATHS
# Worst slack at the outputs of the rules' own cells and of the new cells.
foreach {label pattern} {"rule cells" "apt*.u_bank.apt_rule.u_update_*" "new cells" "eco_*"} {
    set pins [get_pins -quiet "$pattern/Y"]
    set setup ""
    set hold ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$setup eq "" || $slack < $setup} {
            set setup $slack
        }
        set slack [get_property $pin slack_min]
        if {$hold eq "" || $slack < $hold} {
            set hold $slack
        }
    }
    if {[llength $pins]} {
        puts $report [format "%s (%d outputs): worst setup slack %.1f ps, worst hold slack %.1f ps" $label [llength $pins] $setup $hold]
    } else {
        puts $report "$label: none"
    }
}
puts $report ""
close $report
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORT)
set new_pins [get_pins -quiet "eco_*/Y"]
if {[llength $new_pins]} {
    report_checks -path_delay max -through $new_pins -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
    report_checks -path_delay min -through $new_pins -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
}
