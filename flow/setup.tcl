source [file join [file dirname [info script]] settings.tcl]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# LIBRARIES
# Slow corner unless FLOW_CORNER names another (FF for hold). A stage that sets corners before
# sourcing this file gets all of them, each with the macros' views, and the first for reports.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
if {![info exists corners]} {
    set corners [list $corner]
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    read_liberty {*}$scene $lib_dir/fakeram_256x64.lib
    read_liberty {*}$scene $lib_dir/fakeregfile_64x64.lib
}
set corner [lindex $corners 0]

# DESIGN
if {$input eq "netlist"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_verilog $::env(NETLIST)
    link_design lepus_lap
} else {
    read_db $flow_dir/$input.odb
}
set ::layout_flow 1
read_sdc $::env(SDC)

# WIRES
source $platform/setRC.tcl
# The platform prices clock wires at 51 ohm/um; the tree runs on M5, at 19.
set_wire_rc -clock -layer M5
if {$input ne "netlist"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# CELLS
# Every flop is a scan flop from the swap on, and repair may size those only. No latches,
# no weak cells, and repair keeps the clock gates' sizes; only the tree stage upsizes leaf gates.
set_dont_use {
    DFF* DHLx* DLLx*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# DELAY CELLS
# Hold repair may take the kit's delay cells that the settings name, one of the needed delay in
# place of a chain of buffers. Every other step keeps them out with the other weak cells: taken
# by the placement stage's repairs they changed its netlist and the tree behind it (run 19).
proc allow_delay_cells {allowed} {
    global hold_delay_cells
    if {![info exists hold_delay_cells] || ![llength $hold_delay_cells]} return
    if {$allowed} {
        unset_dont_use $hold_delay_cells
    } else {
        set_dont_use $hold_delay_cells
    }
}

# Markers in a report of the router's, and the sum of their overflow where they give one.
proc count_markers {file} {
    set markers 0
    set overflow 0
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type*" $line]} {
                incr markers
            } elseif {[regexp {congestion:(\d+)} $line -> tracks]} {
                incr overflow $tracks
            }
        }
        close $channel
    }
    list $markers $overflow
}

# Extracted parasitics of the layout as it stands, written as NAME.spef and read for every corner.
# The constraints are read again after them, since the port delays follow the clock arrival.
proc read_extracted {name} {
    global platform flow_dir corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    foreach corner $corners {
        read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $flow_dir/$name.spef
    }
    read_sdc $::env(SDC)
}

# Each signal net's pins with their cells' places, to find the nets that an edit touched.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# The buffer at each signal port, which sign-off asks for, stays through the repairs of the
# routed stages. The routed repair took one away in run 7.
proc keep_port_buffers {} {
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
            }
        }
    }
}
