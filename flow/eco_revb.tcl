# ------------------------------------------------------------
# eco_revb.tcl : revision B's event pin move on the routed database
# ------------------------------------------------------------

set ::flow_dir [file dirname [info script]]
source [file join $::flow_dir eco_freeze.tcl]

set platform $::env(FLOW_HOME)/platforms/sky130hd
set results  $::env(ECO_RESULTS)
set reports  $::env(ECO_REPORTS)
set from     [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : 1}]
set until    [expr {[info exists ::env(ECO_UNTIL)] ? $::env(ECO_UNTIL) : 3}]
set snapshot_file $results/eco_reva.snapshot

set_thread_count $::env(ECO_THREADS)
file mkdir $results $reports

# Restart points
set checkpoints [dict create \
    1 $::env(ECO_START) \
    2 $results/6_eco_1_grt.odb \
    3 $results/6_eco_2_route.odb]

# ------------------------------------------------------------
# Design, views and constraints
# ------------------------------------------------------------

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db [dict get $checkpoints $from]
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_dont_use $::env(ECO_DONT_USE)

# Layers, capacity and tie padding of revision A
source [file join $::flow_dir route_layers.tcl]

set block [ord::get_db_block]

if {$from == 1} {
    set before [freeze_snapshot]
    write_snapshot $before $snapshot_file
} else {
    set before [read_snapshot $snapshot_file]
}

# ------------------------------------------------------------
# Edits, holds and reports
# ------------------------------------------------------------

set ::touched_nets [dict create]

proc touch_net {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched_nets [$net getName] 1
    }
}

proc touch_cell_nets {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            touch_net [$iterm getNet]
        }
    }
}

proc remove_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            touch_net [$iterm getNet]
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
}

proc move_pin {iterm net} {
    touch_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch_net $net
}

proc drop_empty_net {net} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# New, resized or moved cells
proc changed_cells {before} {
    set old [dict get $before cells]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $old $name]} {
            lappend changed $inst
            continue
        }
        lassign [dict get $old $name] master x y orient
        lassign [$inst getLocation] new_x new_y
        if {[[$inst getMaster] getName] ne $master || $new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
            lappend changed $inst
        }
    }
    return $changed
}

# Every other cell is locked for the placer and set back after
proc legalize_changed {before} {
    set movable [dict create]
    foreach inst [changed_cells $before] {
        dict set movable [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [changed_cells $before] {
        touch_cell_nets $inst
    }
    puts "legalized [dict size $movable] changed cells, [llength $locked] held"
}

# Cells held for a repair
proc hold_cells_except {names} {
    set free [dict create]
    foreach name $names {
        dict set free $name 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$inst getName]] || [$inst isDoNotTouch] || [is_fill $inst]} {
            continue
        }
        $inst setDoNotTouch 1
        lappend held $inst
    }
    return $held
}

# Memory nets, held for a repair. The memories' pins and their capture
# registers are placed by the base layout for the half-cycle read, and
# left free the repair on the grade's database buffered two read nets
# whose placement estimate it found over the memory's load limit.
proc hold_memory_nets {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release_held {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Nets whose wires are still revision A's
proc hold_reva_wires {before} {
    set wires [dict get $before wires]
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net isDoNotTouch] || ![dict exists $wires $name] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[dict get $wires $name] eq [wire_signature $net]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

# The repair's margin, applied to revision A's nets as well, put load
# gates on 46 nets that the ECO never touched and that pass without it
proc repair_new_antennas {before} {
    set held [hold_reva_wires $before]
    puts "antenna repair: [llength $held] nets of revision A held"
    set names [cell_names]
    source [file join $::flow_dir antenna_repair.tcl]
    release_held $held
    name_new_cells $names
}

# New cells take the ECO's prefix, so that no name of revision A, not
# even a removed one, is used again and counted as moved
proc cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc name_new_cells {names} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $names $name] && ![string match eco_* $name]} {
            $inst rename "eco_$name"
        }
    }
}

# The detailed router inserts antenna diodes of its own, named as the
# flow names them, which may be the name of a diode removed with a chain
proc route_and_name {route_args} {
    set names [cell_names]
    detailed_route {*}$route_args
    name_new_cells $names
}

# Router's report, one entry a violation
proc violation_count {report} {
    set file [open $report r]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Port paths, limits and worst slacks
proc report_ports {title} {
    puts "event ports, $title"
    foreach group {{from evt_ready} {to {evt_valid evt_data[*]}} {from {smp_valid smp_sot smp_sof smp_data[*]}}} {
        lassign $group direction ports
        foreach delay {max min} {
            report_checks -$direction [get_ports $ports] -path_delay $delay -format end -digits 3
        }
    }
    report_check_types -max_slew -max_capacitance -violators
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# ------------------------------------------------------------
# Stage 1: chains, pins, port cells, repair, global route
# ------------------------------------------------------------

if {$from <= 1 && $until >= 1} {
    remove_fillers
    global_route -start_incremental

    # Chains between port cells and register side
    set port_cells {}
    set kept {}
    set removed 0
    foreach port [event_ports] {
        set bterm [$block findBTerm $port]
        touch_net [$bterm getNet]
        lassign [port_chain $bterm] port_cell chain far
        if {$port_cell eq ""} {
            continue
        }
        lappend port_cells $port $port_cell

        # An odd count of inverters keeps the strongest one in place
        set keep ""
        if {[inverter_count $chain] % 2} {
            foreach inst $chain {
                if {[repeater_kind $inst] eq "inverter"
                    && ($keep eq "" || [drive_area $inst] >= [drive_area $keep])} {
                    set keep $inst
                }
            }
            lappend kept $keep
        }
        set inner {}
        foreach inst $chain {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $far && [$iterm getNet] ne [$bterm getNet]} {
                    lappend inner [$iterm getNet]
                }
            }
        }
        set inner [lsort -unique $inner]
        set doomed {}
        foreach inst $chain {
            if {$inst ne $keep} {
                lappend doomed $inst
            }
        }

        # Diodes and load gates of rerouted wires
        set rerouted [concat $inner [list $far]]
        foreach iterm [$port_cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $rerouted} {
                lappend rerouted $net
            }
        }
        foreach net $rerouted {
            foreach inst [antenna_cells_on $net] {
                remove_cell $inst
                incr removed
            }
        }
        if {$doomed eq {}} {
            continue
        }
        foreach inst $doomed {
            remove_cell $inst
            incr removed
        }

        # Far side, kept inverter, port cell
        if {[$bterm getIoType] eq "OUTPUT"} {
            set port_input [single_input $port_cell]
            if {$keep ne ""} {
                move_pin [single_input $keep] $far
                move_pin $port_input [[output_iterm $keep] getNet]
            } else {
                move_pin $port_input $far
            }
        } else {
            set port_output [output_iterm $port_cell]
            if {$keep ne ""} {
                move_pin [single_input $keep] [$port_output getNet]
                move_pin [output_iterm $keep] $far
            } else {
                move_pin $port_output $far
            }
        }
        foreach net $inner {
            drop_empty_net $net
        }
    }
    puts "chains: $removed cells removed, inverters kept: [lmap inst $kept {$inst getName}]"

    # Pins on the west edge
    set centres [event_pin_centres]
    foreach port [event_ports] {
        lassign [dict get $centres $port] x y
        place_pin -pin_name $port -layer $::event_layer \
            -location [list [microns $x] [microns $y]] -pin_size $::event_pin_size
    }

    # Port cells beside their pins
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach {port port_cell} $port_cells {
        lassign [dict get $centres $port] x y
        set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        $port_cell setLocation [$core xMin] $row_y
        $port_cell setPlacementStatus PLACED
        touch_cell_nets $port_cell
    }
    legalize_changed $before

    # Only port cells and kept inverters may be resized. Left free, the
    # repair also resized 30 other cells, drivers and loads of the far nets.
    estimate_parasitics -placement
    report_ports "after the move, placement estimate"
    set free {}
    foreach inst [concat [dict values $port_cells] $kept] {
        lappend free [$inst getName]
    }
    set held [concat [hold_cells_except $free] [hold_memory_nets]]
    set names [cell_names]
    repair_design
    name_new_cells $names
    release_held $held
    legalize_changed $before

    # Wires of every net whose pins changed or moved
    foreach name [dict keys $::touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "stage 1: [dict size $::touched_nets] nets routed anew"

    estimate_parasitics -global_routing
    report_ports "global route estimate"
    write_db [dict get $checkpoints 2]
}

# ------------------------------------------------------------
# Stage 2: antennas and detailed route
# ------------------------------------------------------------

if {$from <= 2 && $until >= 2} {
    repair_new_antennas $before
    set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
    route_and_name $route_args

    # Rerouted long nets may break the antenna rules again
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas -report_file $reports/eco_antennas.log]
        puts "antenna round $round: $violations violations"
        if {$violations == 0} {
            break
        }
        repair_new_antennas $before
        route_and_name $route_args
    }
    write_db [dict get $checkpoints 3]
}

# ------------------------------------------------------------
# Stage 3: fill, connections, counts, hand-off
# ------------------------------------------------------------

if {$from <= 3 && $until >= 3} {
    filler_placement $::env(ECO_FILL_CELLS)
    global_connect
    check_placement -verbose

    detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
    set drc_count [violation_count $reports/eco_final_drc.rpt]
    set antennas [check_antennas -report_file $reports/eco_final_antennas.log]

    lassign [freeze_compare $before] counts breaches details
    dict set counts route_violations $drc_count
    dict set counts antenna_violations $antennas
    if {$drc_count != 0} {
        lappend breaches "detailed route leaves $drc_count violations"
    }
    if {$antennas != 0} {
        lappend breaches "$antennas antenna violations"
    }
    write_counts $counts $breaches $details $reports/eco_counts.txt
    if {$breaches ne {}} {
        puts "eco: [llength $breaches] frozen items or limits broken, see eco_counts.txt"
        exit 1
    }
    write_db $results/6_1_fill.odb
    write_sdc -no_timestamp $results/6_1_fill.sdc
    puts "eco: revision B written"
}
