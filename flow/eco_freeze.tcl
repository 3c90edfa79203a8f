# ------------------------------------------------------------
# eco_freeze.tcl : frozen items and change counts against revision A
# ------------------------------------------------------------

source [file join [file dirname [info script]] eco_event.tcl]

# Disturbance limits of revision B
set ::eco_limits [dict create \
    added_or_resized 1000 \
    moved            2000]

# ------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Flops, latches and clock gates
proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    foreach pin {CLK CLK_N GATE GATE_N GCLK} {
        if {[$master findMTerm $pin] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Drivers of clock nets
proc is_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc cell_class {inst} {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        return macro
    }
    if {[is_register $inst]} {
        return register
    }
    if {[is_clock_cell $inst]} {
        return clock
    }
    if {$type eq "CORE_ANTENNACELL"} {
        return diode
    }
    return logic
}

# ------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set text ""
    set count [$wire count]
    for {set i 0} {$i < $count} {incr i} {
        append text [$wire getOpcode $i] , [$wire getData $i] ";"
    }
    return [list $count [zlib crc32 $text]]
}

proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# Cells, clock nets, pins and wires
proc freeze_snapshot {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [cell_class $inst]]
    }
    set clock_nets [dict create]
    set wires [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set wires [$net getName] [wire_signature $net]
        if {[$net getSigType] eq "CLOCK"} {
            set ends {}
            foreach iterm [$net getITerms] {
                lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            foreach bterm [$net getBTerms] {
                lappend ends [$bterm getName]
            }
            dict set clock_nets [$net getName] [lsort $ends]
        }
    }
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        dict set pins [$bterm getName] [pin_shapes $bterm]
    }
    return [dict create cells $cells clock_nets $clock_nets pins $pins wires $wires]
}

proc write_snapshot {snapshot path} {
    set file [open $path w]
    puts $file $snapshot
    close $file
}

proc read_snapshot {path} {
    set file [open $path r]
    set snapshot [read $file]
    close $file
    return $snapshot
}

# ------------------------------------------------------------
# Comparison
# ------------------------------------------------------------

# Counts, breaches and details
proc freeze_compare {before} {
    set after [freeze_snapshot]
    set old [dict get $before cells]
    set new [dict get $after cells]
    set counts [dict create]
    foreach name {cells_added cells_removed cells_resized cells_moved
                  buffers_added diodes_added diodes_removed
                  registers_added registers_removed registers_resized registers_moved
                  clock_cells_changed clock_nets_changed macros_changed
                  event_pins_changed other_pins_changed
                  nets_rerouted clock_nets_rerouted nets_added nets_removed} {
        dict set counts $name 0
    }
    set details {}

    dict for {name record} $new {
        lassign $record master x y orient class
        if {![dict exists $old $name]} {
            dict incr counts cells_added
            switch $class {
                diode    { dict incr counts diodes_added }
                register { dict incr counts registers_added; lappend details "register added $name" }
                clock    { dict incr counts clock_cells_changed; lappend details "clock cell added $name" }
                macro    { dict incr counts macros_changed; lappend details "macro added $name" }
                default  { if {[string match "*buf*" $master]} { dict incr counts buffers_added } }
            }
            continue
        }
        lassign [dict get $old $name] old_master old_x old_y old_orient old_class
        set resized [expr {$master ne $old_master}]
        set moved   [expr {$x != $old_x || $y != $old_y || $orient ne $old_orient}]
        if {$resized} {
            dict incr counts cells_resized
        }
        if {$moved} {
            dict incr counts cells_moved
        }
        if {!$resized && !$moved} {
            continue
        }
        set change [expr {$resized ? "resized $old_master to $master" : "moved"}]
        switch $old_class {
            register {
                if {$resized} { dict incr counts registers_resized }
                if {$moved}   { dict incr counts registers_moved }
                lappend details "register $name $change"
            }
            clock {
                dict incr counts clock_cells_changed
                lappend details "clock cell $name $change"
            }
            macro {
                dict incr counts macros_changed
                lappend details "macro $name $change"
            }
        }
    }
    dict for {name record} $old {
        if {[dict exists $new $name]} {
            continue
        }
        dict incr counts cells_removed
        switch [lindex $record 4] {
            diode    { dict incr counts diodes_removed }
            register { dict incr counts registers_removed; lappend details "register removed $name" }
            clock    { dict incr counts clock_cells_changed; lappend details "clock cell removed $name" }
            macro    { dict incr counts macros_changed; lappend details "macro removed $name" }
        }
    }

    # Clock nets keep their drivers and sinks
    set old_clocks [dict get $before clock_nets]
    set new_clocks [dict get $after clock_nets]
    foreach name [lsort -unique [concat [dict keys $old_clocks] [dict keys $new_clocks]]] {
        if {![dict exists $old_clocks $name] || ![dict exists $new_clocks $name]
            || [dict get $old_clocks $name] ne [dict get $new_clocks $name]} {
            dict incr counts clock_nets_changed
            lappend details "clock net $name connections changed"
        }
    }

    # Pins
    set old_pins [dict get $before pins]
    set new_pins [dict get $after pins]
    foreach name [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
        set same [expr {[dict exists $old_pins $name] && [dict exists $new_pins $name]
            && [dict get $old_pins $name] eq [dict get $new_pins $name]}]
        if {$same} {
            continue
        }
        if {[is_event_port $name]} {
            dict incr counts event_pins_changed
        } else {
            dict incr counts other_pins_changed
            lappend details "pin $name changed"
        }
    }

    # Wiring
    set old_wires [dict get $before wires]
    set new_wires [dict get $after wires]
    dict for {name signature} $new_wires {
        if {![dict exists $old_wires $name]} {
            dict incr counts nets_added
        } elseif {[dict get $old_wires $name] ne $signature} {
            dict incr counts nets_rerouted
            if {[dict exists $old_clocks $name]} {
                dict incr counts clock_nets_rerouted
            }
        }
    }
    dict for {name signature} $old_wires {
        if {![dict exists $new_wires $name]} {
            dict incr counts nets_removed
        }
    }

    # Verdict
    set breaches {}
    foreach name {registers_added registers_removed registers_resized clock_cells_changed
                  clock_nets_changed macros_changed other_pins_changed} {
        if {[dict get $counts $name] != 0} {
            lappend breaches "$name [dict get $counts $name], must be 0"
        }
    }
    set touched [expr {[dict get $counts cells_added] + [dict get $counts cells_resized]}]
    dict set counts cells_added_or_resized $touched
    if {$touched > [dict get $::eco_limits added_or_resized]} {
        lappend breaches "cells added or resized $touched, limit [dict get $::eco_limits added_or_resized]"
    }
    if {[dict get $counts cells_moved] > [dict get $::eco_limits moved]} {
        lappend breaches "cells moved [dict get $counts cells_moved], limit [dict get $::eco_limits moved]"
    }
    if {[dict get $counts event_pins_changed] != 66} {
        lappend breaches "event pins changed [dict get $counts event_pins_changed], expected 66"
    }
    return [list $counts $breaches $details]
}

proc write_counts {counts breaches details path} {
    set file [open $path w]
    dict for {name value} $counts {
        puts $file "$name $value"
    }
    puts $file "limit_added_or_resized [dict get $::eco_limits added_or_resized]"
    puts $file "limit_moved [dict get $::eco_limits moved]"
    puts $file "verdict [expr {$breaches eq {} ? "pass" : "FAIL"}]"
    close $file
    foreach line $details {
        puts "freeze: $line"
    }
    foreach line $breaches {
        puts "freeze: FAIL $line"
    }
}
