set input final
set corners TT
set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
source [file join [file dirname [info script]] .. flow setup.tcl]

read_spef $flow_dir/final.spef
read_saif -scope dut $::env(ACTIVITY)

report_activity_annotation
report_power -digits 6
