# ------------------------------------------------------------
# scan_stitch.tcl : eight scan chains ordered by placement
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# Chains 0 to 6 share the clk registers; chain 7 takes the reg_clk ones
set chain_plan [dict create \
    clk     {0 1 2 3 4 5 6} \
    reg_clk {7}]

# ------------------------------------------------------------
# First placement
# ------------------------------------------------------------

# With every pin fixed the flow skips its placement without pins, so the
# chains are ordered on a placement of their own here.
set placed 0
set movable 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    incr movable
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$placed < $movable / 2} {
    global_placement -density [place_density_with_lb_addon]
}

# ------------------------------------------------------------
# Registers by clock
# ------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position along a Hilbert curve over the die
proc curve_index {inst} {
    set die [[ord::get_db_block] getDieArea]
    set side 1024
    lassign [centre $inst] x y
    set x [expr {min($side - 1, int(($x - [$die xMin]) * double($side) / [$die dx]))}]
    set y [expr {min($side - 1, int(($y - [$die yMin]) * double($side) / [$die dy]))}]
    set index 0
    for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Sort by clock
set registers [dict create]
foreach clock [dict keys $chain_plan] {
    dict set registers $clock {}
}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    if {![is_scan_flop $inst]} {
        error "[$inst getName] is no scan flop"
    }
    set clock [flop_domain $inst]
    if {![dict exists $registers $clock]} {
        error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend registers $clock [list [curve_index $inst] $inst]
}

# ------------------------------------------------------------
# Chain order
# ------------------------------------------------------------

proc pin_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc falls {inst} {
    return [lindex [clock_source [flop_clock_iterm $inst]] 1]
}

# Falling-edge registers lead so that no bit passes two stages in one
# shift cycle; a synchronizer's first stage is never last.
proc arrange {chain members} {
    set head [centre [lindex $members 0]]
    set tail [centre [lindex $members end]]
    set in   [pin_centre "scan_in\[$chain\]"]
    set out  [pin_centre "scan_out\[$chain\]"]
    if {[distance $in $tail] + [distance $head $out] < [distance $in $head] + [distance $tail $out]} {
        set members [lreverse $members]
    }

    set falling {}
    set rising {}
    foreach inst $members {
        if {[falls $inst]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set members [concat $falling $rising]

    for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
        if {![is_sync_first_stage [lindex $members $i]]} {
            break
        }
    }
    if {$i < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    set last [lindex $members $i]
    set members [lreplace $members $i $i]
    lappend members $last
    return $members
}

# Split each clock's curve into balanced chains
set chains [dict create]
dict for {clock numbers} $chain_plan {
    set ordered {}
    foreach entry [lsort -integer -index 0 [dict get $registers $clock]] {
        lappend ordered [lindex $entry 1]
    }
    set count [llength $numbers]
    set total [llength $ordered]
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set size [expr {$total / $count + ($i < $total % $count)}]
        set chain [lindex $numbers $i]
        dict set chains $chain [arrange $chain [lrange $ordered $start [expr {$start + $size - 1}]]]
        incr start $size
    }
}

# ------------------------------------------------------------
# Stitch
# ------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Tie cell and buffers that drove a scan output in the RTL
proc drop_dead_driver {net} {
    while {$net ne "NULL" && [$net getBTerms] eq {}} {
        set iterms [$net getITerms]
        if {$iterms eq {}} {
            odb::dbNet_destroy $net
            return
        }
        if {[llength $iterms] > 1 || ![[lindex $iterms 0] isOutputSignal]} {
            return
        }
        set inst [[lindex $iterms 0] getInst]
        set name [[$inst getMaster] getName]
        if {![string match "${::cell_prefix}conb_*" $name] && ![string match "${::cell_prefix}*buf_*" $name]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ni [list NULL $net]} {
                return
            }
        }
        set input [single_input $inst]
        set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Connect
dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    drop_dead_driver $old

    set last [lindex $members end]
    puts [format "scan: chain %d  %5d flops  clock %-8s  last %s" $chain [llength $members] \
        [flop_domain $last] [$last getName]]
}
