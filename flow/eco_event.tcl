# ------------------------------------------------------------
# eco_event.tcl : event bus pins and port chains for revision B
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# West-edge run of revision B
set ::event_layer      met3
set ::event_pin_size   {0.80 0.30}
set ::event_pitch      2.72
set ::event_bottom     558.0

# ------------------------------------------------------------
# Ports in bus order
# ------------------------------------------------------------

# South run's order from the die's corner
proc event_ports {} {
    set block [ord::get_db_block]
    set names {evt_ready evt_valid}
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^evt_data\[([0-9]+)\]$} [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    if {[llength $names] != 66} {
        error "event bus has [llength $names] ports, expected 66"
    }
    return $names
}

proc is_event_port {name} {
    return [expr {$name in {evt_ready evt_valid} || [regexp {^evt_data\[[0-9]+\]$} $name]}]
}

# Pin centres in database units. Seen from the south-west corner the
# order stays as on the south edge: evt_ready lowest, then north.
proc event_pin_centres {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $::event_layer]]
    set lines [$grid getGridY]
    set origin [lindex $lines 0]
    set step  [expr {[lindex $lines 1] - $origin}]
    set inset [dbu [expr {[lindex $::event_pin_size 0] / 2.0}]]
    set half_height [dbu [expr {[lindex $::event_pin_size 1] / 2.0}]]
    set ceiling [expr {[$die yMin] + [$die dy] / 3}]
    set centres {}
    set distance $::event_bottom
    foreach port [event_ports] {
        set y [expr {[$die yMin] + [dbu $distance]}]
        set y [expr {$origin + round(($y - $origin) / double($step)) * $step}]
        if {$y + $half_height > $ceiling || $y - $half_height < [$die yMin]} {
            error "$port at [microns $y] um leaves the lower third of the west edge"
        }
        lappend centres $port [list [expr {[$die xMin] + $inset}] $y]
        set distance [expr {$distance + $::event_pitch}]
    }
    return $centres
}

# ------------------------------------------------------------
# Cells on a port's long wire
# ------------------------------------------------------------

# Buffer or inverter by output pin
proc repeater_kind {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [single_input $inst] eq ""} {
        return ""
    }
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend outputs [$mterm getName]
        }
    }
    switch $outputs {
        X { return buffer }
        Y { return inverter }
    }
    return ""
}

# Diodes and antenna load gates
proc is_antenna_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        return 1
    }
    if {[repeater_kind $inst] eq ""} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Repeater off the clock tree
proc is_chain_cell {inst} {
    return [expr {[repeater_kind $inst] ne "" && ![on_clock_net $inst] && ![$inst isDoNotTouch]
        && ![is_antenna_cell $inst]}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Logic loads and output ports
proc logic_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_antenna_cell [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

proc antenna_cells_on {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_antenna_cell [$iterm getInst]]} {
            lappend cells [$iterm getInst]
        }
    }
    return $cells
}

# Port cell, chain (port end first) and far net. A repeater joins the
# chain only while the net it drives has one load.
proc port_chain {bterm} {
    set net [$bterm getNet]
    set port_cell ""
    set chain {}
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_chain_cell [$driver getInst]]} {
            set port_cell [$driver getInst]
            set net [[single_input $port_cell] getNet]
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [$net getBTerms] ne {}} {
                    break
                }
                set inst [$driver getInst]
                if {![is_chain_cell $inst] || [llength [logic_loads $net]] != 1} {
                    break
                }
                lappend chain $inst
                set net [[single_input $inst] getNet]
            }
        }
    } else {
        set loads [logic_loads $net]
        if {[llength $loads] == 1 && [is_chain_cell [[lindex $loads 0] getInst]]} {
            set port_cell [[lindex $loads 0] getInst]
            set net [[output_iterm $port_cell] getNet]
            while {1} {
                set loads [logic_loads $net]
                if {[llength $loads] != 1 || [string match "*dbBTerm*" [lindex $loads 0]]} {
                    break
                }
                set inst [[lindex $loads 0] getInst]
                if {![is_chain_cell $inst]} {
                    break
                }
                lappend chain $inst
                set net [[output_iterm $inst] getNet]
            }
        }
    }
    return [list $port_cell $chain $net]
}

proc inverter_count {insts} {
    set count 0
    foreach inst $insts {
        if {[repeater_kind $inst] eq "inverter"} {
            incr count
        }
    }
    return $count
}

proc drive_area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight]}]
}
