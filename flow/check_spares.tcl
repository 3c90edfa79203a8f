# ------------------------------------------------------------
# check_spares.tcl : spare cells of a routed database
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
# A level with an outline of its own names its plan in SPARE_PLAN
if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
    source $::env(SPARE_PLAN)
} else {
    source [file join [file dirname [info script]] spare_plan.tcl]
}

# A metal-only change keeps its used and retired spares in its own list
if {[info exists ::env(SPARES_CHANGE)] && $::env(SPARES_CHANGE) ne ""} {
    source $::env(SPARES_CHANGE)
}

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# A spare stays within this distance of its cluster's centre, and every
# register of the design within reach of a cluster
set cluster_radius 60
set register_reach 450
set clock_reach    2500

# Place of the clk pin, to which clk spare flops keep section 8's reach
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_box [$clock_pin getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Driver of a net, as instance and pin name
proc driver_of {net} {
    if {$net eq "NULL"} {
        return [list "" ""]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [list "" ""]
    }
    return [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
}

# Inputs of a spare on its tie cell, resets on HI and the rest on LO,
# and outputs free
proc check_ties {name inst tie_name} {
    set ties ok
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && $pin ne "CLK"} {
            lassign [driver_of [$iterm getNet]] source source_pin
            set wanted [expr {$pin eq "RESET_B" ? "HI" : "LO"}]
            if {$source ne $tie_name || $source_pin ne $wanted} {
                set ties lost
                fail "$name/$pin: tied to '$source $source_pin', not $tie_name $wanted"
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                  && [[$iterm getNet] getITermCount] > 1} {
            fail "$name/$pin: drives [expr {[[$iterm getNet] getITermCount] - 1}] pins"
        }
    }
    return $ties
}

# Clock path of a flop: the port it reaches and the cells on the way
proc clock_path {inst} {
    set net [[$inst findITerm CLK] getNet]
    set cells 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $cells]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input [single_input [$driver getInst]]
        if {$input eq ""} {
            break
        }
        incr cells
        set net [$input getNet]
    }
    return [list "" $cells]
}

# ------------------------------------------------------------
# Each spare against the plan
# ------------------------------------------------------------

puts [format "%-30s %-26s %-7s %9s %9s  %-5s %s" Spare Cell Cluster "x (um)" "y (um)" Ties Clock]
set counts [dict create]
set centres {}
set total 0
foreach {cluster cx cy flops} $::spare_clusters {
    lappend centres $cx $cy
    set tie_name [spare_tie_name $cluster]
    set tie [$block findInst $tie_name]
    if {$tie eq "NULL"} {
        fail "$tie_name: removed"
    } elseif {[[$tie getMaster] getName] ne $::spare_tie} {
        fail "$tie_name: resized to [[$tie getMaster] getName]"
    } elseif {![$tie isDoNotTouch]} {
        fail "$tie_name: not dont_touch"
    }

    foreach member [list [list $tie_name $::spare_tie tie] {*}[spare_members $cluster $flops]] {
        lassign $member name master clock
        incr total
        if {$name in $::spare_used} {
            puts [format "%-30s %-26s %-7s used by a metal-only change" $name $master $cluster]
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "$name: removed"
            continue
        }
        set cell [[$inst getMaster] getName]
        dict incr counts [[$inst getMaster] getName]
        if {$cell ne $master} {
            fail "$name: resized from $master to $cell"
        }
        lassign [$inst getLocation] x y
        set x [um $x]
        set y [um $y]
        if {abs($x - $cx) + abs($y - $cy) > $cluster_radius} {
            fail [format "%s: at (%.1f, %.1f) um, over %d um from its cluster's centre" \
                $name $x $y $cluster_radius]
        }

        # Ties: inputs on this cluster's tie cell, outputs free
        set ties "-"
        set clock_text "-"
        if {$clock ne "tie"} {
            set ties [check_ties $name $inst $tie_name]
        }
        if {$clock eq ""} {
            if {![$inst isDoNotTouch]} {
                fail "$name: not dont_touch"
            }
        } elseif {$clock ne "tie"} {
            lassign [clock_path $inst] port cells
            set clock_text "$port through $cells cells"
            set reach [expr {abs($x - $clock_x) + abs($y - $clock_y)}]
            if {$clock eq "clk" && $reach > $clock_reach} {
                fail [format "%s: %.0f um from the clk pin, over %d" $name $reach $clock_reach]
            }
            if {$port ne $clock} {
                fail "$name: clock pin reaches '$port', not $clock"
            } elseif {$cells == 0} {
                fail "$name: on the $clock pin's net, not on its tree"
            }
        }
        puts [format "%-30s %-26s %-7s %9.1f %9.1f  %-5s %s" $name $cell $cluster $x $y $ties $clock_text]
    }
}

# ------------------------------------------------------------
# Single buffers for the reach of a tap
# ------------------------------------------------------------

# Each near its planned centre, which the plan computes again from the
# rows and clusters, with its input on its own tie cell
set singles {}
if {[info exists ::spare_reach]} {
    set singles [spare_single_places $block]
}
foreach place $singles {
    lassign $place single px py
    set tie_name [spare_tie_name $single]
    set tie [$block findInst $tie_name]
    if {$tie eq "NULL"} {
        fail "$tie_name: removed"
    } elseif {[[$tie getMaster] getName] ne $::spare_tie} {
        fail "$tie_name: resized to [[$tie getMaster] getName]"
    } elseif {![$tie isDoNotTouch]} {
        fail "$tie_name: not dont_touch"
    }
    if {$tie ne "NULL"} {
        dict incr counts [[$tie getMaster] getName]
    }

    set name   spare_${single}_$::spare_single
    set master sky130_fd_sc_hd__$::spare_single
    incr total 2
    if {$name in $::spare_used} {
        puts [format "%-30s %-26s %-7s used by a metal-only change" $name $master $single]
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name: removed"
        continue
    }
    set cell [[$inst getMaster] getName]
    dict incr counts $cell
    if {$cell ne $master} {
        fail "$name: resized from $master to $cell"
    }
    if {![$inst isDoNotTouch]} {
        fail "$name: not dont_touch"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        fail "$name: [$inst getPlacementStatus], not placed"
    }
    lassign [centre_of $inst] cx cy
    if {abs($cx - $px) + abs($cy - $py) > $::spare_reach_margin} {
        fail [format "%s: centre at (%.1f, %.1f) um, over %d um from its place (%.1f, %.1f)" \
            $name $cx $cy $::spare_reach_margin $px $py]
    }
    set ties [check_ties $name $inst $tie_name]
    lassign [$inst getLocation] x y
    puts [format "%-30s %-26s %-7s %9.1f %9.1f  %-5s %s" $name $cell $single [um $x] [um $y] $ties -]
}

# ------------------------------------------------------------
# Gates that a change freed: every input on a tie cell
# ------------------------------------------------------------

foreach name $::spare_retired {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name: retired, and removed"
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [driver_of [$iterm getNet]] source source_pin
            set driver [$block findInst $source]
            if {$driver eq "NULL" || [[$driver getMaster] getName] ne $::spare_tie} {
                fail "$name/[[$iterm getMTerm] getName]: retired, and not on a tie cell"
            }
        }
    }
    puts [format "%-30s %-26s retired, inputs tied" $name [[$inst getMaster] getName]]
}

# ------------------------------------------------------------
# Reach: each register to its nearest cluster
# ------------------------------------------------------------

set reach [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {![regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} {
        set unit top
    }
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    set nearest 1e9
    foreach {cx cy} $centres {
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    dict lappend reach $unit $nearest
}
puts ""
puts [format "%-20s %9s %12s %12s" Unit Registers "Median (um)" "Farthest (um)"]
dict for {unit distances} [lsort -stride 2 -index 0 $reach] {
    set distances [lsort -real $distances]
    set farthest [lindex $distances end]
    puts [format "%-20s %9d %12.0f %12.0f" $unit [llength $distances] \
        [lindex $distances [expr {[llength $distances] / 2}]] $farthest]
    if {$farthest > $register_reach} {
        fail [format "%s: a register %.0f um from the nearest cluster, over %d" $unit $farthest $register_reach]
    }
}

# ------------------------------------------------------------
# Reach of a tap: each drive-1 gate to its nearest spare buffer
# ------------------------------------------------------------

if {[info exists ::spare_reach]} {

    # Spare buffers free for a change, in squares of the reach's side
    set buffers {}
    foreach {cluster cx cy flops} $::spare_clusters {
        foreach member [spare_members $cluster $flops] {
            lassign $member name master clock
            if {[string match ${::cell_prefix}buf_* $master]} {
                lappend buffers $name
            }
        }
    }
    foreach place $singles {
        lappend buffers spare_[lindex $place 0]_$::spare_single
    }
    set squares [dict create]
    set found 0
    foreach name $buffers {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $name in $::spare_used} {
            continue
        }
        lassign [centre_of $inst] x y
        dict lappend squares "[expr {int($x / $::spare_reach)}] [expr {int($y / $::spare_reach)}]" $x $y $name
        incr found
    }
    if {$found == 0} {
        fail "no spare buffer for the reach of a tap"
    }

    # Nets of the clock trees: on a clock pin, marked as clock, or feeding
    # such a net through a buffer or inverter
    set clock_nets [dict create]
    set pending {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend pending $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pending $net
                break
            }
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $clock_nets $net]} {
            continue
        }
        dict set clock_nets $net 1
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set input [single_input [$driver getInst]]
            if {$input ne "" && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }

    # Cells of drive 1 or less with a signal output: spares, ties and
    # clock drivers aside
    set gates         0
    set clock_drivers 0
    set worst         {0 "" ""}
    set misses {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell   [$master getName]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]
            || ![string match ${::cell_prefix}* $cell] || ![regexp {_[01]$} $cell]
            || [string match ${::cell_prefix}conb_* $cell]} {
            continue
        }
        set output 0
        set clock_driver 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output 1
                if {[$iterm getNet] ne "NULL" && [dict exists $clock_nets [$iterm getNet]]} {
                    set clock_driver 1
                }
            }
        }
        if {$clock_driver} {
            incr clock_drivers
        }
        if {!$output || $clock_driver} {
            continue
        }
        incr gates

        lassign [centre_of $inst] x y
        set column [expr {int($x / $::spare_reach)}]
        set row    [expr {int($y / $::spare_reach)}]
        set nearest 1e9
        set spare ""
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set square "[expr {$column + $dx}] [expr {$row + $dy}]"
                if {![dict exists $squares $square]} {
                    continue
                }
                foreach {bx by name} [dict get $squares $square] {
                    set distance [expr {abs($x - $bx) + abs($y - $by)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                        set spare $name
                    }
                }
            }
        }

        # Beyond the neighbouring squares: the nearest of all
        if {$nearest > $::spare_reach} {
            dict for {square points} $squares {
                foreach {bx by name} $points {
                    set distance [expr {abs($x - $bx) + abs($y - $by)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                        set spare $name
                    }
                }
            }
            lappend misses [list [$inst getName] $cell $nearest $spare]
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest [$inst getName] $spare]
        }
    }
    if {$gates == 0} {
        fail "no drive-1 gate for the reach of a tap"
    }
    puts ""
    puts [format "spares: reach of a tap, %d drive-1 gates (%d clock drivers aside), %d spare buffers, nearest buffer %.1f um at most (%s to %s), %d beyond %d um" \
        $gates $clock_drivers $found {*}$worst [llength $misses] $::spare_reach]
    foreach miss [lsort -real -decreasing -index 2 $misses] {
        lassign $miss name cell distance spare
        fail [format "%s (%s): %.1f um from the nearest spare buffer, %s, over %d" \
            $name $cell $distance $spare $::spare_reach]
    }
}

# ------------------------------------------------------------
# Utilization over the L, with and without the spares
# ------------------------------------------------------------

# Standard cells, taps and macros, filler and decap cells aside
set area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} {
        continue
    }
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $cell_area}]
    }
}
set l_area [core_l_area]
puts ""
puts [format "utilization over the L: %.2f%% with the spares, %.2f%% without (spares %.0f um2, L %.0f um2)" \
    [expr {100.0 * $area / $l_area}] [expr {100.0 * ($area - $spare_area) / $l_area}] $spare_area $l_area]

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

puts ""
dict for {master count} [lsort -stride 2 -index 0 $counts] {
    puts [format "spares: %-28s %4d" $master $count]
}
set verdict [expr {$failures ? "FAIL ($failures findings)" : "pass"}]
set clusters [expr {[llength $::spare_clusters] / 4}]
if {[info exists ::spare_reach]} {
    puts "spares-check: [file tail $::env(FLOW_DB)], $total spares in $clusters clusters and [llength $singles] single buffers, $verdict"
} else {
    puts "spares-check: [file tail $::env(FLOW_DB)], $total spares in $clusters clusters, $verdict"
}
if {$failures} {
    exit 1
}
