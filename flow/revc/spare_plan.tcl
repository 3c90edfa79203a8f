# ------------------------------------------------------------
# spare_plan.tcl : revision C spare clusters, places and mix
# ------------------------------------------------------------

# Read by flow/spare_cells.tcl, which inserts the spares, and by
# flow/check_spares.tcl, which checks them on a routed database.

# Gates of every cluster: cell and count
set ::spare_gates {
    inv_2   2
    inv_4   1
    buf_2   1
    buf_4   1
    nand2_2 2
    nor2_2  2
    a21oi_2 1
    o21ai_2 1
    xor2_2  1
    mux2_2  2
    diode_2 2
}

# Scan flip-flop with asynchronous reset, and the tie cell of each
# cluster. A change that uses a spare flop stitches it into the nearest
# chain in metal.
set ::spare_flop sky130_fd_sc_hd__sdfrtp_1
set ::spare_tie  sky130_fd_sc_hd__conb_1

# Clusters: name, centre in um, and spare flops of each clock. Those
# more than 2.5 mm from the clk pin hold no clk flops (specification,
# section 8). Registers stay where placement puts them, so every place
# of the rows lies within 436 um of a centre: the channel holds a cluster
# every 330 um at most and one within 85 um of each gap between memories,
# the edge strips one at each gap and one at x = 450 um, and the east
# strip two. The north strip's cluster at the clk pin's gap stands 21 um
# west of the pin.
set ::spare_clusters {
    c01  400    727  {clk 2}
    c02  700    727  {clk 2}
    c03  990    727  {clk 2}
    c04 1280    727  {clk 2}
    c05 1565    727  {clk 2}
    c06 1850    727  {clk 2}
    c07 2180    727  {clk 2}
    c08 2500    727  {clk 2}
    c09 2800    727  {clk 2}
    c10 3100    727  {clk 2}
    c11 3380    727  {clk 2}
    c12 3660    727  {}
    c13 3940    727  {}
    c14  130    250  {}
    c15  130    650  {clk 2}
    c16  130    950  {clk 2 reg_clk 2}
    c17  130   1300  {clk 2 reg_clk 2}
    c18  450     18  {}
    c19  983.5   18  {}
    c20 1767     18  {}
    c21 2550     18  {}
    c22 3333.5   18  {}
    c23  450   1436  {}
    c24  983.5 1436  {}
    c25 1745   1436  {}
    c26 2550   1436  {}
    c27 3333.5 1436  {}
    c28 4086     90  {}
    c29 4086   1360  {}
}

# Clusters in the 40 um edge strips stand 15 um from the memories, and
# the rectangle has no notch corner to keep away from
set ::spare_macro_clearance 15
set ::spare_notch_clearance 0

# Spares that a metal-only change has used, which the check leaves out,
# and gates that it has freed, whose inputs it ties to the nearest
# cluster's tie cell; empty until the first change
set ::spare_used    {}
set ::spare_retired {}

# Spares of one cluster: instance name, master and clock ("" for gates)
proc spare_members {cluster flops} {
    set members {}
    foreach {cell count} $::spare_gates {
        for {set k 0} {$k < $count} {incr k} {
            lappend members [list spare_${cluster}_${cell}_$k sky130_fd_sc_hd__$cell ""]
        }
    }
    foreach {clock count} $flops {
        for {set k 0} {$k < $count} {incr k} {
            lappend members [list spare_${cluster}_${clock}_flop_$k $::spare_flop $clock]
        }
    }
    return $members
}

proc spare_tie_name {cluster} {
    return spare_${cluster}_tie
}

# ------------------------------------------------------------
# Reach of a tap
# ------------------------------------------------------------

# A spare buffer stands within 100 um (Manhattan, between cell centres)
# of every drive-1 gate. Single buffers are planned for 20 um less, which
# legalization and the repair moves of the gates may use.
set ::spare_reach        100
set ::spare_reach_margin 20
set ::spare_single       buf_2

# Stretches of a row's centre line at height y, as low and high x, that
# lie farther than the radius from every point
proc spare_row_gaps {segments y points radius} {
    set spans {}
    foreach {px py} $points {
        set side [expr {$radius - abs($py - $y)}]
        if {$side >= 0} {
            lappend spans [list [expr {$px - $side}] [expr {$px + $side}]]
        }
    }
    set spans [lsort -real -index 0 $spans]
    set gaps {}
    foreach segment $segments {
        lassign $segment low high
        set edge $low
        foreach span $spans {
            lassign $span from to
            if {$edge >= $high} {
                break
            }
            if {$from > $edge + 0.01} {
                lappend gaps [list $edge [expr {min($from, $high)}]]
            }
            set edge [expr {max($edge, $to)}]
        }
        if {$edge < $high - 0.01} {
            lappend gaps [list $edge $high]
        }
    }
    return $gaps
}

# Centres of the single buffers in um, each with its name. The lattice of
# steps (2r, 0) and (r, r) puts every point of the plane within r
# (Manhattan) of one of its points. A point off the rows moves to the
# nearest row place in each of the four directions, which keeps the reach
# it had beyond that side. Points that add no reach to the rest are then
# dropped, moved ones first, and a sweep of the rows adds a buffer at
# each stretch still uncovered.
proc spare_single_places {block} {
    set radius [expr {$::spare_reach - $::spare_reach_margin}]
    set half   [expr {[microns [[[ord::get_db] findMaster sky130_fd_sc_hd__$::spare_single] getWidth]] / 2.0}]

    # Row centre lines by height
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
        dict lappend rows $y [list [microns [$box xMin]] [microns [$box xMax]]]
        set row_height [microns [$box dy]]
    }
    set lines {}
    set line_index [dict create]
    foreach y [lsort -real [dict keys $rows]] {
        dict set line_index [format %.2f $y] [expr {[llength $lines] / 2}]
        lappend lines $y [lsort -real -index 0 [dict get $rows $y]]
    }
    set line_count [expr {[llength $lines] / 2}]

    # The lattice steps a whole number of rows, so that its points stand
    # on row centre lines, and up to a row short of the radius, which
    # leaves room for a buffer's half width at the end of a row
    set step [expr {floor($radius / $row_height) * $row_height}]

    # Lattice over the core, each point on a row place
    set core   [$block getCoreArea]
    set left   [microns [$core xMin]]
    set right  [microns [$core xMax]]
    set bottom [lindex $lines 0]
    set top    [microns [$core yMax]]
    set points {}
    set moved  {}
    for {set j -1} {$bottom + ($j - 1) * $step <= $top} {incr j} {
        set py [expr {$bottom + $j * $step}]
        set line -1
        if {[dict exists $line_index [format %.2f $py]]} {
            set line [dict get $line_index [format %.2f $py]]
            set py   [lindex $lines [expr {2 * $line}]]
        }
        for {set i -1} {$left + (2 * $i - 1) * $step <= $right} {incr i} {
            set px [expr {$left + ($j % 2) * $step + 2 * $i * $step}]
            set places {}

            # West and east along its own row line
            if {$line >= 0} {
                set west {}
                set east {}
                foreach segment [lindex $lines [expr {2 * $line + 1}]] {
                    lassign $segment low high
                    if {$px >= $low && $px <= $high} {
                        set places [list [expr {min(max($px, $low + $half), $high - $half)}] $py]
                        break
                    }
                    if {$high < $px} {
                        set west [list [expr {$high - $half}] $py]
                    } elseif {$east eq ""} {
                        set east [list [expr {$low + $half}] $py]
                    }
                }
                if {$places ne ""} {
                    lappend points {*}$places
                    lappend moved 0
                    continue
                }
                lappend places {*}$west {*}$east
            }

            # South and north, to the nearest row line that holds its x
            set above 0
            while {$above < $line_count && [lindex $lines [expr {2 * $above}]] <= $py} {
                incr above
            }
            set below [expr {$line >= 0 ? $line - 1 : $above - 1}]
            foreach {k direction} [list $below -1 $above 1] {
                for {} {$k >= 0 && $k < $line_count} {incr k $direction} {
                    set y [lindex $lines [expr {2 * $k}]]
                    if {abs($y - $py) > $radius} {
                        break
                    }
                    set found 0
                    foreach segment [lindex $lines [expr {2 * $k + 1}]] {
                        lassign $segment low high
                        if {$px >= $low && $px <= $high} {
                            lappend places [expr {min(max($px, $low + $half), $high - $half)}] $y
                            set found 1
                            break
                        }
                    }
                    if {$found} {
                        break
                    }
                }
            }
            foreach {x y} $places {
                if {abs($x - $px) + abs($y - $py) <= $radius} {
                    lappend points $x $y
                    lappend moved 1
                }
            }
        }
    }

    # Points that add no reach, moved ones first
    set centres {}
    foreach {cluster x y flops} $::spare_clusters {
        lappend centres $x $y
    }
    set count [expr {[llength $points] / 2}]
    set kept  [lrepeat $count 1]
    foreach index [concat [lsearch -all $moved 1] [lsearch -all $moved 0]] {
        set px [lindex $points [expr {2 * $index}]]
        set py [lindex $points [expr {2 * $index + 1}]]
        set others {}
        foreach {x y} $centres {
            if {abs($x - $px) + abs($y - $py) <= 2 * $radius} {
                lappend others $x $y
            }
        }
        set k 0
        foreach {x y} $points flag $kept {
            if {$k != $index && $flag && abs($x - $px) + abs($y - $py) <= 2 * $radius} {
                lappend others $x $y
            }
            incr k
        }
        set needed 0
        foreach {y segments} $lines {
            set side [expr {$radius - abs($y - $py)}]
            if {$side < 0} {
                continue
            }
            set own {}
            foreach segment $segments {
                lassign $segment low high
                set low  [expr {max($low, $px - $side)}]
                set high [expr {min($high, $px + $side)}]
                if {$low < $high} {
                    lappend own [list $low $high]
                }
            }
            if {[llength [spare_row_gaps $own $y $others $radius]]} {
                set needed 1
                break
            }
        }
        if {!$needed} {
            lset kept $index 0
        }
    }
    set reach $centres
    foreach {x y} $points flag $kept {
        if {$flag} {
            lappend reach $x $y
        }
    }

    # Stretches of the rows still uncovered, from the bottom up
    foreach {y segments} $lines {
        while {[llength [set gaps [spare_row_gaps $segments $y $reach $radius]]]} {
            set gap_low [lindex $gaps 0 0]
            foreach segment $segments {
                lassign $segment low high
                if {$gap_low >= $low && $gap_low <= $high} {
                    break
                }
            }
            lappend reach [expr {min(max($gap_low + $radius, $low + $half), $high - $half)}] $y
        }
    }

    set places {}
    foreach {x y} [lrange $reach [llength $centres] end] {
        lappend places [list $x $y]
    }
    set named {}
    set index 0
    foreach place [lsort -real -index 1 [lsort -real -index 0 $places]] {
        incr index
        lappend named [list [format r%03d $index] {*}$place]
    }
    return $named
}
