# INPUTS OF THE APT UPDATE RULES
# The netlist is flat and layout repair has restructured parts of the rules, and removed the
# buffers of their tag outputs, so each rule's ports are found again from the bank's registers
# and macro pins. A port's signal is followed through buffers and inverters to the pins that read
# it. For u_update_slot0/1 those pins are the ones whose fan-out ends only at the slot's word
# registers and the macro's write data (the rule and the users of its result); the bank's tag
# compare, the read-slot muxes and the scan chain end elsewhere. For u_update_read the port is the
# output of the read-slot mux, which nothing else reads.

proc plain_name {name} {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} $name] "" name
    return $name
}

proc is_buffer {master} {
    regexp {^(BUF|HB)} [$master getName]
}

proc is_inverter {master} {
    regexp {^(INV|CKINV)} [$master getName]
}

proc is_register {master} {
    expr {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|ICG)} [$master getName]]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Registers and macros by RTL name.
proc source_insts {block} {
    set sources {}
    foreach inst [$block getInsts] {
        if {[is_register [$inst getMaster]]} {
            dict set sources [plain_name [$inst getName]] $inst
        }
    }
    return $sources
}

proc source_net {sources name} {
    if {![dict exists $sources $name]} {
        error "no register $name"
    }
    set inst [dict get $sources $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN"}]]
        }
    }
    error "$name drives no net"
}

# Nets that carry one signal, through buffers and inverters, as {NET INVERTED}, and the other
# pins that read them, as {ITERM INVERTED}.
proc signal_spread {net inverted} {
    set nets [list [list $net $inverted]]
    set readers {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        lassign [lindex $nets $i] net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set out [output_net [$iterm getInst]]
            if {[is_buffer $master] && $out ne "NULL"} {
                lappend nets [list $out $inverted]
            } elseif {[is_inverter $master] && $out ne "NULL"} {
                lappend nets [list $out [expr {!$inverted}]]
            } else {
                lappend readers [list $iterm $inverted]
            }
        }
    }
    list $nets $readers
}

# Pins of registers, macros and ports that a cell's output reaches through logic, or "many"
# past the given number of cells.
proc fanout_ends {inst limit} {
    set seen [dict create [$inst getName] 1]
    set queue [list $inst]
    set ends {}
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            dict set ends port 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set reader [$iterm getInst]
            if {[is_register [$reader getMaster]]} {
                dict set ends [$reader getName]/[[$iterm getMTerm] getName] 1
            } elseif {![dict exists $seen [$reader getName]]} {
                dict set seen [$reader getName] 1
                lappend queue $reader
                if {[dict size $seen] > $limit} {
                    return many
                }
            }
        }
    }
    dict keys $ends
}

# Liberty function of an output pin as a Tcl expression over the cell's input pin names.
proc pin_function {master pin} {
    global pin_functions
    set key $master/$pin
    if {![info exists pin_functions($key)]} {
        set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
        if {$lib_pin eq "" || [get_property $lib_pin function] eq ""} {
            error "$master/$pin has no function"
        }
        set pin_functions($key) [string map {* & + | ! !} [get_property $lib_pin function]]
    }
    return $pin_functions($key)
}

# The function of a net over registers and macro pins, as an expression in $leaf(NAME), or ""
# where its cone holds more than the allowed sources.
proc net_expression {net allowed depth} {
    upvar 1 leaves leaves
    set driver [net_driver $net]
    if {$driver eq "" || $depth > 6} {
        return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[is_register $master]} {
        set source [plain_name [$inst getName]]
        if {$source ni $allowed} {
            return ""
        }
        dict set leaves $source 1
        return [expr {$pin eq "QN" ? "!\$leaf($source)" : "\$leaf($source)"}]
    }
    set text ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z_]+} [pin_function [$master getName] $pin]] {
        if {[regexp {^[A-Za-z_]} $token]} {
            set input [$inst findITerm $token]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                return ""
            }
            set inner [net_expression [$input getNet] $allowed [expr {$depth + 1}]]
            if {$inner eq ""} {
                return ""
            }
            append text "($inner)"
        } else {
            append text $token
        }
    }
    return $text
}

proc truth_table {expression names} {
    set table {}
    set count [llength $names]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        for {set i 0} {$i < $count} {incr i} {
            set leaf([lindex $names $i]) [expr {($row >> $i) & 1}]
        }
        lappend table [expr {[expr $expression] ? 1 : 0}]
    }
    return $table
}

# Nets whose function is the read-slot mux of two registers, found within three cells of the low
# register. A clone of the mux gives a second root.
proc mux_roots {sources low high select} {
    set names [lsort [list $low $high $select]]
    set mux [truth_table "\$leaf($select) ? \$leaf($high) : \$leaf($low)" $names]
    set inverted_mux [lmap bit $mux {expr {!$bit}}]
    lassign [signal_spread {*}[source_net $sources $low]] - readers
    set queue [lmap reader $readers {list [[lindex $reader 0] getInst] 0}]
    set seen {}
    set roots {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item inst depth
        if {[dict exists $seen [$inst getName]] || [is_register [$inst getMaster]]} continue
        dict set seen [$inst getName] 1
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        set leaves {}
        set expression [net_expression $net $names 0]
        if {$expression eq ""} continue
        set table [truth_table $expression $names]
        if {$table eq $mux} {
            lappend roots [list $net 0]
        } elseif {$table eq $inverted_mux} {
            lappend roots [list $net 1]
        } elseif {$depth < 3} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend queue [list [$iterm getInst] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $roots
}

# The instance's own cells, by name.
proc rule_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^apt\\\[(\d+)\\\]\.u_bank\.apt_rule\.(u_update_read|u_update_slot[01])\.} [$inst getName] -> bank rule]} {
            dict set cells "$bank $rule" [$inst getName] 1
        }
    }
    return $cells
}

# One port bit of a slot's rule: the readers of a register's signal whose fan-out stays within
# the slot's word and the macro's write data.
proc slot_port {sources name slot_ends own} {
    lassign [signal_spread {*}[source_net $sources $name]] nets readers
    set moved {}
    foreach reader $readers {
        set inst [[lindex $reader 0] getInst]
        if {[is_register [$inst getMaster]]} continue
        set ends [fanout_ends $inst 400]
        set inside [expr {$ends ne "many"}]
        foreach end $ends {
            if {![dict exists $slot_ends $end]} {
                set inside 0
            }
        }
        if {$inside} {
            lappend moved $reader
        } elseif {[dict exists $own [$inst getName]]} {
            error "$name: [$inst getName] of the rule reaches beyond the slot ([lrange $ends 0 3])"
        }
    }
    list $nets $moved
}

# The read rule's port bit: every reader of the mux roots' signals.
proc read_port {sources low high select} {
    set roots [mux_roots $sources $low $high $select]
    set nets {}
    set moved {}
    foreach root $roots {
        lassign [signal_spread {*}$root] root_nets readers
        lappend nets {*}$root_nets
        lappend moved {*}$readers
    }
    list $nets $moved $roots
}

# Nets that carry a signal near the rule, as {NET INVERTED}: those that feed the rule's own cells,
# then the source's own net.
proc pick_nets {nets own} {
    set picked {}
    foreach item $nets {
        foreach iterm [[lindex $item 0] getITerms] {
            if {[$iterm isInputSignal] && [dict exists $own [[$iterm getInst] getName]]} {
                lappend picked $item
                break
            }
        }
    }
    if {[lindex $nets 0] ni $picked} {
        lappend picked [lindex $nets 0]
    }
    return $picked
}

# Ports of one rule instance: "tag K" and "address 0" with the pins to move and the nets of the
# signal, "entry B" with the nets of the entry bit, for the bits that the patch reads.
proc rule_ports {block sources bank rule own} {
    set bank_name "apt\[$bank\].u_bank"
    set entry_bits {63 3 2 1 0}
    for {set k 0} {$k < 15} {incr k} {
        lappend entry_bits [expr {48 + $k}]
    }
    set ports {}
    if {$rule eq "u_update_read"} {
        set select $bank_name.read_slot
        for {set k 0} {$k < 15} {incr k} {
            lassign [read_port $sources $bank_name.entry_tag\[$k\] $bank_name.entry_tag\[[expr {$k + 15}]\] $select] nets moved roots
            dict set ports "tag $k" [list $moved $roots [llength $roots]]
        }
        lassign [read_port $sources $bank_name.entry_word\[0\] $bank_name.entry_word\[64\] $select] nets moved roots
        dict set ports "address 0" [list $moved $roots [llength $roots]]
        set macro [dict get $sources $bank_name.u_sram.u_macro]
        foreach bit $entry_bits {
            set net [[$macro findITerm "rd_out\[$bit\]"] getNet]
            lassign [signal_spread $net 0] nets
            dict set ports "entry $bit" [pick_nets $nets $own]
        }
    } else {
        set slot [string index $rule end]
        set slot_ends {}
        set macro [dict get $sources $bank_name.u_sram.u_macro]
        for {set bit 0} {$bit < 64} {incr bit} {
            set word [dict get $sources $bank_name.entry_word\[[expr {64 * $slot + $bit}]\]]
            dict set slot_ends [$word getName]/D 1
            dict set slot_ends [$macro getName]/wd_in\[$bit\] 1
        }
        for {set k 0} {$k < 15} {incr k} {
            lassign [slot_port $sources $bank_name.entry_tag\[[expr {15 * $slot + $k}]\] $slot_ends $own] nets moved
            dict set ports "tag $k" [list $moved [pick_nets $nets $own] 1]
        }
        lassign [slot_port $sources $bank_name.entry_input\[[expr {45 * $slot}]\] $slot_ends $own] nets moved
        dict set ports "address 0" [list $moved [pick_nets $nets $own] 1]
        foreach bit $entry_bits {
            lassign [signal_spread {*}[source_net $sources $bank_name.entry_word\[[expr {64 * $slot + $bit}]\]]] nets
            dict set ports "entry $bit" [pick_nets $nets $own]
        }
    }
    return $ports
}
