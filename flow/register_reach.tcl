# ------------------------------------------------------------
# register_reach.tcl : registers drawn within reach of a spare cluster
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

# Placement does not know the spare plan. The channel between u_row4
# and u_row5 holds registers about 440 um from the nearest cluster, and
# a placement now and then sets one beyond the 450 um of the plan. After
# detailed placement each register beyond 440 um, within reach of what
# the clock tree and repair may still shift it, is moved to the nearest
# free place within 420 um and legalized again. A placement with every
# register within 440 um is left as it is.
set reach_moved 440
set reach_drawn 420
set search      150
set step        5

set block [ord::get_db_block]
set core  [$block getCoreArea]
lassign [core_notch_corner] notch_x notch_y

set ::reach_centres {}
foreach {cluster cx cy flops} $::spare_clusters {
    lappend ::reach_centres $cx $cy
}

proc nearest_cluster {x y} {
    set nearest 1e9
    foreach {cx cy} $::reach_centres {
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    return $nearest
}

# Memories with their halos, in um
set ::reach_blocked {}
foreach inst [sram_instances] {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set extra [expr {$halo eq "NULL" ? 0 : max([$halo xMax], [$halo yMax])}]
    lappend ::reach_blocked [list [microns [expr {[$box xMin] - $extra}]] [microns [expr {[$box yMin] - $extra}]] \
        [microns [expr {[$box xMax] + $extra}]] [microns [expr {[$box yMax] + $extra}]]]
}

# Core, less a cell's width at the top and right, and the notch
set ::reach_core [list [microns [$core xMin]] [microns [$core yMin]] \
    [expr {[microns [$core xMax]] - 10}] [expr {[microns [$core yMax]] - 10}] \
    [expr {[microns $notch_x] - 10}] [expr {[microns $notch_y] - 10}]]

proc free_place {x y} {
    lassign $::reach_core x0 y0 x1 y1 notch_x notch_y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        return 0
    }
    if {$x > $notch_x && $y > $notch_y} {
        return 0
    }
    foreach box $::reach_blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 10 && $x < $x1 && $y > $y0 - 10 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# ------------------------------------------------------------
# Registers out of reach
# ------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] px py
    set x [microns $px]
    set y [microns $py]
    set distance [nearest_cluster $x $y]
    if {$distance <= $reach_moved} {
        continue
    }

    # Nearest free place in reach, by Manhattan displacement
    set best ""
    set best_shift 1e9
    for {set dx -$search} {$dx <= $search} {incr dx $step} {
        for {set dy -$search} {$dy <= $search} {incr dy $step} {
            set shift [expr {abs($dx) + abs($dy)}]
            if {$shift >= $best_shift} {
                continue
            }
            set nx [expr {$x + $dx}]
            set ny [expr {$y + $dy}]
            if {[nearest_cluster $nx $ny] <= $reach_drawn && [free_place $nx $ny]} {
                set best [list $nx $ny]
                set best_shift $shift
            }
        }
    }
    if {$best eq ""} {
        error [format "register reach: no free place within %d um of %s for %s" $search \
            [format "(%.1f, %.1f)" $x $y] [$inst getName]]
    }
    lassign $best nx ny
    $inst setLocation [dbu $nx] [dbu $ny]
    incr moved
    puts [format "register reach: %s moved from (%.1f, %.1f) to (%.1f, %.1f), %.0f um to %.0f um of a cluster" \
        [$inst getName] $x $y $nx $ny $distance [nearest_cluster $nx $ny]]
}
puts "register reach: $moved registers moved beyond $reach_moved um, drawn to $reach_drawn um"

# ------------------------------------------------------------
# Legalize
# ------------------------------------------------------------

if {$moved > 0} {
    detailed_placement
    check_placement
}
