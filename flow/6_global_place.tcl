set input 5_scan_swap
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
# Timing driven, against the tree still to be built.
global_placement -timing_driven -virtual_cts -density $place_density

estimate_parasitics -placement
report_wns
report_tns

write_db $flow_dir/6_global_place.odb
write_def $flow_dir/6_global_place.def
