source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $::env(FLOW_THREADS)

read_db $flow_dir/final.odb

# EXTRACTION
# The platform has one set of extraction rules, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::env(VIEWS_CORNERS) {
    write_spef $::env(VIEWS_DIR)/lepus_lap_$corner.spef
}
