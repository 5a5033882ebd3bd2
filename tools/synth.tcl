# ARGUMENTS
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
if {[llength $rtl_files] == 1 && [string match *.f [lindex $rtl_files 0]]} {
    set list_file [lindex $rtl_files 0]
    set channel [open $list_file]
    set rtl_files [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*(#|$)}]
    close $channel
}
if {![llength $rtl_files]} {
    error "no RTL files given"
}
file mkdir $out_dir
set_thread_count 8

# LIBRARIES
# Slow corner, all three thresholds. The first file sets the units (ps, fF), so the
# macros' views, in ns and pF, come last.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x64.lef
read_lef -library $platform/lef/fakeregfile_64x64.lef

# CELLS
# Every flop must have a scan twin for the swap after the floorplan: DFFHQx4, DFFLQx4 and the
# set/reset flop have none, and latches have none. Scan flops come only from that swap.
# The weakest cells stay barred, as on the platform, to ease routing.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# REGISTERS
# Registers stay as written, under their RTL names and never complemented, so that the sign-off
# check of the RTL and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# FLOP ARRAYS
# The in-flight table is 128 records of flops, over the default limit of 4,096 bits.
set_memory_limit 16384

# LEAF CLOCK GATES
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# KEPT MODULES
# The late change rewrites the APT update logic, and layout keeps it in its bank's pin channel,
# so its cells must be found by name in the flat netlist.
set_keep_hierarchy -ports lap_apt_update

# The SRAMs are the kit's cells, whatever simulation models the RTL folder holds.
read_rtl -top lepus_lap -unit_per_file -blackbox fakeram_256x64 -blackbox fakeregfile_64x64 {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ROOT AND MACRO CLOCK GATES
# Every ICG cell in the RTL is a root gate of a lap_clock_gate or a macro gate of a
# lap_macro_gate; synthesis keeps them all, also those that look always enabled.
set root_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {![llength $root_gates]} {
    error "no root clock gate (an ICG cell) in the RTL"
}
set_dont_touch $root_gates
puts "root clock gates kept: [llength $root_gates]"

# MACRO CLOCK DRIVERS
# Each macro gate drives its pin through a clock buffer of its own, which synthesis keeps.
set macro_drivers [get_cells -quiet -filter "ref_name =~ BUF*" *]
set_dont_touch $macro_drivers
puts "macro clock drivers kept: [llength $macro_drivers]"

synthesize -effort medium -stages $out_dir/hints

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/lepus_lap.v
write_hints $out_dir/hints

# CELL COUNT
# By threshold, and by the first two levels of the RTL hierarchy where a name keeps them
# (registers, root gates and the kept modules).
set total 0
set flops 0
set gates 0
set by_vt [dict create R 0 L 0 SL 0]
set by_block [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr by_vt $vt
    }
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr gates
    }
    set parts [split [string map {\\ {}} [get_full_name $cell]] .]
    if {[llength $parts] > 2} {
        regsub -all {\[\d+\]} [join [lrange $parts 0 1] .] {[*]} block
    } elseif {[llength $parts] == 2} {
        regsub -all {\[\d+\]} [lindex $parts 0] {[*]} block
    } else {
        set block "(logic without a module name)"
    }
    dict incr by_block $block
}

set channel [open $out_dir/cell_count.txt w]
puts $channel [format "%-40s %8d" cells $total]
puts $channel [format "%-40s %8d" flops $flops]
puts $channel [format "%-40s %8d" clock_gates $gates]
foreach vt {R L SL} {
    set count [dict get $by_vt $vt]
    puts $channel [format "%-40s %8d  %5.1f%%" cells_$vt $count [expr {100.0 * $count / $total}]]
}
puts $channel ""
foreach {block count} [lsort -stride 2 -index 1 -integer -decreasing $by_block] {
    puts $channel [format "%-40s %8d" $block $count]
}
close $channel
puts "cells $total, flops $flops, clock gates $gates, SLVT [format %.1f [expr {100.0 * [dict get $by_vt SL] / $total}]]%"
