# ------------------------------------------------------------
# spares_reach_fault.tcl : single spare buffers removed around one gate
# ------------------------------------------------------------

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# Radius in um of the removal, past the 100 um reach
set cleared 110

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ------------------------------------------------------------
# Spare buffers
# ------------------------------------------------------------

set singles  {}
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_r[0-9]+_buf_2$} $name]} {
        lappend singles $name
    } elseif {[regexp {^spare_c[0-9]+_buf_[0-9]+_[0-9]+$} $name]} {
        lappend clusters $inst
    }
}
set singles [lmap name [lsort $singles] {$block findInst $name}]
if {[llength $singles] == 0 || [llength $clusters] == 0} {
    error "spares_reach_fault: no single or cluster spare buffers in $::env(FLOW_DB)"
}

# The single buffer farthest from every cluster, and the drive-1 gate
# nearest to it
set units    [$block getDbUnitsPerMicron]
set chosen   ""
set farthest 0
foreach inst $singles {
    set nearest 1e12
    foreach cluster $clusters {
        set nearest [expr {min($nearest, [distance [centre_of $inst] [centre_of $cluster]])}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set chosen   $inst
    }
}

set gate ""
set best 1e12
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]
        || ![regexp {^sky130_fd_sc_hd__[a-z0-9]+_[01]$} [$master getName]]
        || [string match *conb* [$master getName]]} {
        continue
    }
    set output 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
            set output 1
        }
    }
    set gap [distance [centre_of $inst] [centre_of $chosen]]
    if {$output && $gap < $best} {
        set best $gap
        set gate $inst
    }
}
if {$gate eq ""} {
    error "spares_reach_fault: no drive-1 gate"
}
foreach cluster $clusters {
    if {[distance [centre_of $cluster] [centre_of $gate]] <= $cleared * $units} {
        error "spares_reach_fault: [$cluster getName] within $cleared um of [$gate getName]"
    }
}

# ------------------------------------------------------------
# Single buffers around the gate removed, with their ties
# ------------------------------------------------------------

set removed 0
foreach inst $singles {
    if {[distance [centre_of $inst] [centre_of $gate]] > $cleared * $units} {
        continue
    }
    regexp {^(spare_r[0-9]+)_buf_2$} [$inst getName] -> prefix
    set tie [$block findInst ${prefix}_tie]
    set net [$block findNet ${prefix}_lo]
    foreach object [list $inst $tie $net] {
        if {$object ne "NULL"} {
            $object setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
    if {$tie ne "NULL"} {
        odb::dbInst_destroy $tie
    }
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}

puts [format "spares_reach_fault: %d single buffers removed within %d um of %s" $removed $cleared [$gate getName]]
write_db $::env(FAULT_DB)
