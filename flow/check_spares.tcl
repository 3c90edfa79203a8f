# ------------------------------------------------------------
# check_spares.tcl : spare cells of a routed database
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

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
        set ties ok
        set clock_text "-"
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$clock eq "tie"} {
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
        if {$clock eq "tie"} {
            set ties "-"
        } elseif {$clock eq ""} {
            if {![$inst isDoNotTouch]} {
                fail "$name: not dont_touch"
            }
        } else {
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
puts "spares-check: [file tail $::env(FLOW_DB)], $total spares in [expr {[llength $::spare_clusters] / 4}] clusters, $verdict"
if {$failures} {
    exit 1
}
