# ------------------------------------------------------------
# reset_mend.tcl : metal-only change of listed pins to tie nets
# ------------------------------------------------------------

# Each line 'tie INSTANCE PIN' of MEND_CHANGE moves PIN off its net onto
# the HI net of the spare tie cell nearest to INSTANCE. Only wires change:
# no cell is added, removed, moved or resized, and the router cures
# antennas by metal bridges alone. The nets that lost or gained a pin are
# routed anew, globally and then in detail. The stage fails on a listed
# pin that does not exist, on a pin already on a tie net, on any cell
# change, and on route or antenna violations left.
#
# MEND_START (database in), MEND_OUT (database out), MEND_SDC, MEND_CHANGE,
# MEND_REPORTS, MEND_THREADS, MEND_ROUTE_HOOK (the router's calls),
# MEND_SLOW_LIBS and MEND_FAST_LIBS.

set platform $::env(FLOW_HOME)/platforms/sky130hd
set reports  $::env(MEND_REPORTS)
file mkdir $reports

set_thread_count $::env(MEND_THREADS)
source $::env(MEND_ROUTE_HOOK)

# The router takes its layers and ways into pins with timing in view:
# without the views it left two pins open on revision A's database
define_corners slow fast
foreach lib $::env(MEND_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(MEND_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(MEND_START)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MEND_SDC)
source [file join [file dirname [info script]] route_layers.tcl]

set block [ord::get_db_block]

proc cell_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set table [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $table
}

proc fail {text} {
    puts "mend: FAIL $text"
    exit 1
}

# Spare tie cells: the drivers of the nets spare_*_hi
proc tie_cells {} {
    set ties {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match spare_*_hi [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [list [$iterm getInst] $net]
            }
        }
    }
    return $ties
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------
# Change list
# ------------------------------------------------------------

set pins {}
set file [open $::env(MEND_CHANGE) r]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[lindex $line 0] ne "tie" || [llength $line] != 3} {
        fail "change list: unknown line '$line'"
    }
    lappend pins [lrange $line 1 2]
}
close $file
if {$pins eq {}} {
    fail "change list: no pin"
}

set ties [tie_cells]
if {$ties eq {}} {
    fail "no spare tie cell in the database"
}

set cells_before [cell_table]
set touched [dict create]
global_route -start_incremental

foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "instance $inst_name is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin_name"
    }
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        fail "$inst_name/$pin_name is not connected"
    }
    if {[string match spare_*_hi [$old getName]]} {
        fail "$inst_name/$pin_name is already on tie net [$old getName]"
    }

    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach tie $ties {
        lassign $tie tie_inst tie_net
        lassign [centre $tie_inst] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tie
            set best_distance $distance
        }
    }
    lassign $best tie_inst tie_net

    # Tie nets and their cells are do-not-touch: lifted for the edit only
    set marked {}
    foreach object [list $inst $old $tie_net] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    $iterm disconnect
    $iterm connect $tie_net
    foreach object $marked {
        $object setDoNotTouch 1
    }
    dict set touched [$old getName] $old
    dict set touched [$tie_net getName] $tie_net
    puts [format "mend: %s/%s from %s to %s of %s, %.1f um away" $inst_name $pin_name [$old getName] \
        [$tie_net getName] [$tie_inst getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set file [open $reports/mend_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
puts "mend: [dict size $touched] nets routed anew: [lsort [dict keys $touched]]"

# ------------------------------------------------------------
# Detailed route and checks
# ------------------------------------------------------------

route_changed_nets $reports/mend_route_drc.rpt

set breaches 0
set before_count [dict size $cells_before]
set after [cell_table]
dict for {name record} $after {
    if {![dict exists $cells_before $name]} {
        puts "mend: cell added $name"
        incr breaches
    } elseif {[dict get $cells_before $name] ne $record} {
        puts "mend: cell changed $name"
        incr breaches
    }
}
dict for {name record} $cells_before {
    if {![dict exists $after $name]} {
        puts "mend: cell removed $name"
        incr breaches
    }
}
check_route $reports/mend_final_drc.rpt
set file [open $reports/mend_final_drc.rpt r]
set drc_count [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/mend_antennas.log]
puts "mend: $drc_count route violations, $antennas antenna violations, $breaches cell changes of $before_count cells"
if {$drc_count != 0 || $antennas != 0 || $breaches != 0} {
    fail "the change leaves violations or changes cells"
}
write_db $::env(MEND_OUT)
puts "mend: written [llength $pins] pins"
