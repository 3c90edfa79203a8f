# ------------------------------------------------------------
# spare_cells.tcl : spare-cell clusters after global placement
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
# A level with an outline of its own names its plan in SPARE_PLAN
if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
    source $::env(SPARE_PLAN)
} else {
    source [file join [file dirname [info script]] spare_plan.tcl]
}

set block [ord::get_db_block]
set db    [ord::get_db]

# Clusters stand this far from macros, and from the notch's inner corner,
# unless the plan sets its own
set macro_clearance [expr {[info exists ::spare_macro_clearance] ? $::spare_macro_clearance : 30}]
set notch_clearance [expr {[info exists ::spare_notch_clearance] ? $::spare_notch_clearance : 150}]
set row_length      32

# ------------------------------------------------------------
# Clock nets, before the tree
# ------------------------------------------------------------

set clock_nets [dict create]
foreach clock {clk reg_clk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on clock pin $clock"
    }
    dict set clock_nets $clock [$bterm getNet]
}

# ------------------------------------------------------------
# Cluster places
# ------------------------------------------------------------

set core [$block getCoreArea]
lassign [core_notch_corner] notch_x notch_y
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

proc place_fault {name x y} {
    upvar core core notch_x notch_x notch_y notch_y macros macros
    upvar macro_clearance macro_clearance notch_clearance notch_clearance
    set px [dbu $x]
    set py [dbu $y]
    if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
        return "outside the core"
    }
    if {$px > $notch_x - [dbu $notch_clearance] && $py > $notch_y - [dbu $notch_clearance]} {
        return "in the notch or within $notch_clearance um of its corner"
    }
    set gap [dbu $macro_clearance]
    foreach box $macros {
        if {$px > [$box xMin] - $gap && $px < [$box xMax] + $gap
            && $py > [$box yMin] - $gap && $py < [$box yMax] + $gap} {
            return "within $macro_clearance um of a macro"
        }
    }
    # Channels between two facing macros, with the cluster's half-width
    set margin [dbu 20]
    foreach a $macros {
        foreach b $macros {
            if {[$a xMax] <= [$b xMin] && [$b xMin] - [$a xMax] < [dbu 200]
                && $py > max([$a yMin], [$b yMin]) - $margin && $py < min([$a yMax], [$b yMax]) + $margin
                && $px > [$a xMax] - $margin && $px < [$b xMin] + $margin} {
                return "in the channel between two macros"
            }
            if {[$a yMax] <= [$b yMin] && [$b yMin] - [$a yMax] < [dbu 200]
                && $px > max([$a xMin], [$b xMin]) - $margin && $px < min([$a xMax], [$b xMax]) + $margin
                && $py > [$a yMax] - $margin && $py < [$b yMin] + $margin} {
                return "in the channel between two macros"
            }
        }
    }
    return ""
}

# ------------------------------------------------------------
# Spares
# ------------------------------------------------------------

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set counts [dict create]
set inserted 0
foreach {cluster x y flops} $::spare_clusters {
    set fault [place_fault $cluster $x $y]
    if {$fault ne ""} {
        error "spares: cluster $cluster at ($x, $y) um is $fault"
    }

    # Tie cell and its two nets
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] [spare_tie_name $cluster]]
    set low  [odb::dbNet_create $block spare_${cluster}_lo]
    set high [odb::dbNet_create $block spare_${cluster}_hi]
    connect $tie LO $low
    connect $tie HI $high
    set cells [list $tie]

    foreach member [spare_members $cluster $flops] {
        lassign $member name master_name clock
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$clock eq ""} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        } else {
            foreach pin {D SCD SCE} {
                connect $inst $pin $low
            }
            connect $inst RESET_B $high
            connect $inst CLK [dict get $clock_nets $clock]
        }
        lappend cells $inst
        dict incr counts $master_name
        incr inserted
    }

    # Rows of about 32 um from the centre; legalization follows
    set left [expr {[dbu $x] - [dbu $row_length] / 2}]
    set cx $left
    set cy [expr {[dbu $y] - $row_height}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$cx + $width > $left + [dbu $row_length]} {
            set cx $left
            set cy [expr {$cy + $row_height}]
        }
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        set cx [expr {$cx + $width + $site_width}]
    }
    dict incr counts $::spare_tie
}

# ------------------------------------------------------------
# Single buffers for the reach of a tap
# ------------------------------------------------------------

# Each with a tie cell of its own on its right, one site apart
set singles {}
if {[info exists ::spare_reach]} {
    set singles [spare_single_places $block]
    set buffer_master [$db findMaster sky130_fd_sc_hd__$::spare_single]
    set tie_master    [$db findMaster $::spare_tie]
    set buffer_width  [$buffer_master getWidth]
    foreach place $singles {
        lassign $place name x y
        set buffer [odb::dbInst_create $block $buffer_master spare_${name}_$::spare_single]
        set tie    [odb::dbInst_create $block $tie_master [spare_tie_name $name]]
        set low    [odb::dbNet_create $block spare_${name}_lo]
        connect $tie LO $low
        connect $buffer A $low

        set left   [expr {[dbu $x] - $buffer_width / 2}]
        set bottom [expr {[dbu $y] - $row_height / 2}]
        $buffer setLocation $left $bottom
        $tie setLocation [expr {$left + $buffer_width + $site_width}] $bottom
        foreach inst [list $buffer $tie] {
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
        }
        $low setDoNotTouch 1
    }
}

# Gates, ties and tie nets keep out of repair and resizing; the flops
# stay free for the tree builder
foreach {cluster x y flops} $::spare_clusters {
    [$block findInst [spare_tie_name $cluster]] setDoNotTouch 1
    [$block findNet spare_${cluster}_lo] setDoNotTouch 1
    [$block findNet spare_${cluster}_hi] setDoNotTouch 1
    foreach member [spare_members $cluster $flops] {
        lassign $member name master_name clock
        if {$clock eq ""} {
            [$block findInst $name] setDoNotTouch 1
        }
    }
}
global_connect

puts "spares: $inserted spares and [expr {[llength $::spare_clusters] / 4}] tie cells in [expr {[llength $::spare_clusters] / 4}] clusters"
dict for {master count} $counts {
    puts [format "spares: %-28s %4d" $master $count]
}
if {[info exists ::spare_reach]} {
    puts "spares: [llength $singles] single $::spare_single spares, each with its own tie cell, for a reach of $::spare_reach um"
}
