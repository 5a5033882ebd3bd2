set input 2_macros
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO SPANS
# Pin regions follow the macros that serve them.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set bbox [$inst getBBox]
    set span [list [expr {double([$bbox xMin]) / $dbu}] [expr {double([$bbox xMax]) / $dbu}] \
        [expr {double([$bbox yMin]) / $dbu}] [expr {double([$bbox yMax]) / $dbu}]]
    if {[regexp {^(lht|apt)\W+(\d+)\W.*u_macro$} $name -> table bank]} {
        set macro($table,$bank) $span
    } elseif {[regexp {^vb\W+(\d+)\W.*u_(addr|data)_sram\W} $name -> bank kind]} {
        set macro(vb,$bank,$kind) $span
    } elseif {[regexp {u_checkpoint\W} $name]} {
        set macro(checkpoint) $span
    }
}

proc ports {pattern} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }
}
proc lane_ports {prefix widths lane} {
    set names {}
    foreach {field width} $widths {
        for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
            lappend names "${prefix}_${field}\[$bit\]"
        }
    }
    return $names
}

# NORTH: ALLOCATION OVER THE LHT ROW, BRANCH AND FLUSH OVER THE CHECKPOINT
# Lane p's allocation port takes the p-th quarter of the row, in order.
set row_left [lindex $macro(lht,0) 0]
set row_right [lindex $macro(lht,7) 1]
set quarter [expr {($row_right - $row_left) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
    set x1 [expr {$row_left + $lane * $quarter}]
    set_io_pin_constraint -region [format "top:%.3f-%.3f" $x1 [expr {$x1 + $quarter}]] \
        -pin_names [lane_ports alloc {valid 1 pc 48 lqid 7} $lane]
}
set_io_pin_constraint -region [format "top:%.3f-%.3f" [lindex $macro(checkpoint) 0] $row_left] \
    -pin_names [concat [ports br_*] [ports flush_*]]

# SOUTH: VALUE BUFFER PIPES, PROBE DATA, PROBE REQUEST, TRAINING
# Under the value buffer, left to right: pipe 0, pipe 1, probe data, pipe 2, pipe 3, each in a
# stretch that fits its pin count, so each pipe's AGU and forward pins lie under its own bank.
set buffer_left [lindex $macro(vb,0,addr) 0]
set buffer_right [lindex $macro(vb,2,data) 1]
set pipe_pins [lmap lane {0 1 2 3} { lane_ports agu {valid 1 addr 45 lqid 7} $lane }]
set pipe_pins [lmap pins $pipe_pins lane {0 1 2 3} { concat $pins [lane_ports fwd {hit 1 data 64} $lane] }]
set probe_data [ports probe_rsp_*]
set stretches [list [lindex $pipe_pins 0] [lindex $pipe_pins 1] $probe_data [lindex $pipe_pins 2] [lindex $pipe_pins 3]]
set total 0
foreach pins $stretches {
    incr total [llength $pins]
}
set x1 $buffer_left
foreach pins $stretches {
    set x2 [expr {$x1 + ($buffer_right - $buffer_left) * [llength $pins] / $total}]
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $x1 $x2] -pin_names $pins
    set x1 $x2
}

# Probe requests leave beside the value buffer, towards APT 12-15; training enters on the
# other side, over APT 10-11.
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $buffer_right [lindex $macro(apt,12) 0]] \
    -pin_names [ports probe_req_*]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [lindex $macro(apt,10) 0] $buffer_left] \
    -pin_names [ports train_*]

# WEST: CLOCKS, RESETS, AXI AND SCAN
# Between the APT 0-3 stack and APT 8-11, where the CSR block sits.
set gap_bottom [lindex $macro(apt,8) 3]
set gap_top [lindex $macro(apt,2) 2]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $gap_bottom $gap_top] \
    -pin_names [concat [ports s_axi_*] [ports scan_*] [ports test_mode] [ports clk] [ports rst_n] [ports axi_clk] [ports axi_rst_n]]
set_io_pin_constraint -group -order -pin_names {clk rst_n axi_clk axi_rst_n}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

write_db $flow_dir/3_pins.odb
write_def $flow_dir/3_pins.def
