# ------------------------------------------------------------
# clock_balance.tcl : trunk branches padded to the latest one
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The trees below the taps differ in depth, and the branches of the
# trunk in length. Each branch whose latest sink arrives early gets
# delay cells ahead of its first repeater, the one that ends nearest the
# latest branch first. The shortest pad adds about 0.24 ns at ss, so a
# gap below about 0.12 ns is taken up by a smaller repeater anywhere
# along the chain, the one that ends nearest the latest branch.
set ::pad_cells [list \
    ${::cell_prefix}clkdlybuf4s50_1 \
    ${::cell_prefix}clkdlybuf4s25_1 \
    ${::cell_prefix}clkdlybuf4s15_1 \
    ${::cell_prefix}clkbuf_1 \
    ${::cell_prefix}clkbuf_2 \
    ${::cell_prefix}clkbuf_8 \
    ${::cell_prefix}clkbuf_16]
set ::repeater_cells [list \
    ${::cell_prefix}clkbuf_8 \
    ${::cell_prefix}clkbuf_4]
set ::tolerance 0.04
set rounds      12

set block [ord::get_db_block]

# Heads of the trunk's chains: the loads of the fans on the clock port
# with the most chains behind its fans
set fan_nets {}
set most 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set nets {}
        set chains 0
        foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
            set net [[[$iterm getInst] findITerm X] getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend nets $net
            incr chains [expr {[llength [$net getITerms]] - 1}]
        }
        if {$chains > $most} {
            set most $chains
            set fan_nets $nets
            set trunk_clock [get_name $clock]
        }
    }
}

# Latest arrival over the registers and memory pins below a pin
proc latest_below {iterm} {
    set latest 0.0
    set queue [list $iterm]
    while {$queue ne {}} {
        set queue [lassign $queue current]
        set inst [$current getInst]
        if {[is_flop $inst] || [[$inst getMaster] getType] eq "BLOCK"} {
            set pin [get_pins "[$inst getName]/[[$current getMTerm] getName]"]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                foreach load [[$out getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend queue $load
                    }
                }
            }
        }
    }
    return $latest
}

proc branch_heads {nets} {
    set heads {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend heads $iterm
            }
        }
    }
    return $heads
}

proc pad_branch {head cell name} {
    set block [ord::get_db_block]
    set inst  [$head getInst]
    set net   [$head getNet]
    set pad   [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block "${name}_net"]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $pad_net
    $head disconnect
    $head connect $pad_net
    return $pad
}

proc pin_arrival {inst pin} {
    return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Delay of each pad cell in front of one branch, then taken out again
array set ::cell_delays {}
set probe_head [lindex [branch_heads $fan_nets] 0]
set probe_net  [$probe_head getNet]
foreach cell $::pad_cells {
    set pad [pad_branch $probe_head $cell "${cell}_probe"]
    estimate_parasitics -placement
    set ::cell_delays($cell) [expr {[pin_arrival $pad X] - [pin_arrival $pad A]}]
    set pad_net [[$pad findITerm X] getNet]
    $probe_head disconnect
    $probe_head connect $probe_net
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
}
set ::pad_cells [lsort -command {apply {{a b} {
    expr {$::cell_delays($a) < $::cell_delays($b) ? 1 : $::cell_delays($a) > $::cell_delays($b) ? -1 : 0}}}} $::pad_cells]
puts "clock balance: pad delays [join [lmap cell $::pad_cells {format %.3f $::cell_delays($cell)}] { }] ns"

# Repeaters of the chain that starts at head, pads left out
proc chain_repeaters {head} {
    set found {}
    set inst [$head getInst]
    while 1 {
        if {[string match "*clkbuf_*" [[$inst getMaster] getName]]} {
            lappend found $inst
        }
        set loads [branch_heads [list [[$inst findITerm X] getNet]]]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm X] eq "NULL"} {
            return $found
        }
        set inst [[lindex $loads 0] getInst]
    }
}

# End of the branch at head with one repeater resized
proc try_size {head inst cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    return [latest_below $head]
}

# Every change loads the root a little differently, so each round
# measures all branches again
for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set heads  [branch_heads $fan_nets]
    set ends   [lmap head $heads {latest_below $head}]
    set target [tcl::mathfunc::max {*}$ends]
    set padded 0
    set resized 0
    foreach head $heads end $ends {
        set gap [expr {$target - $end}]
        if {$gap <= $::tolerance} {
            continue
        }
        # The pad that ends nearest the latest branch, even past it, as
        # long as it halves the gap at least
        set chosen ""
        set error $gap
        foreach cell $::pad_cells {
            set miss [expr {abs($gap - $::cell_delays($cell))}]
            if {$miss < $error && $miss <= max($gap / 2, $::tolerance)} {
                set chosen $cell
                set error $miss
            }
        }
        if {$chosen ne ""} {
            pad_branch $head $chosen "[[$head getInst] getName]_pad$round"
            incr padded
            continue
        }
        # No pad fits: a smaller repeater, where one ends nearer
        set best $end
        set best_change {}
        foreach inst [chain_repeaters $head] {
            set original [$inst getMaster]
            foreach cell $::repeater_cells {
                if {$cell eq [$original getName]} {
                    continue
                }
                set trial [try_size $head $inst $cell]
                if {$trial <= $target && $trial > $best} {
                    set best $trial
                    set best_change [list $inst $cell]
                }
            }
            $inst swapMaster $original
        }
        if {$best_change ne {}} {
            lassign $best_change inst cell
            $inst swapMaster [[ord::get_db] findMaster $cell]
            incr resized
        }
    }
    puts [format "clock balance: round %d, branches end %.3f to %.3f ns, %d padded, %d resized" \
        $round [tcl::mathfunc::min {*}$ends] $target $padded $resized]
    if {$padded == 0 && $resized == 0} {
        break
    }
}
estimate_parasitics -placement

# ------------------------------------------------------------
# Other clocks at the trunk clock's mean arrival
# ------------------------------------------------------------

# In shift mode the tester pulses both clocks together, and the paths
# across the register bridge are timed between them. Each other clock
# is delayed at the root of its tree until its mean arrival matches the
# trunk clock's at both corners, the gap counted as a share of that
# arrival, so that those paths hold without hold buffers.
set ::scenes [lmap scene [sta::scenes] {$scene name}]

proc scene_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    foreach line [split $text \n] {
        if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $line -> late]} {
            return $late
        }
    }
    return 0.0
}

proc mean_arrivals {clock} {
    set means {}
    set pins [all_registers -clock $clock -clock_pins]
    foreach scene $::scenes {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [scene_arrival $pin $scene]}]
        }
        lappend means [expr {$sum / [llength $pins]}]
    }
    return $means
}

# Largest gap between the trunk clock and another, as a share
proc worst_share {target means added} {
    set worst 0.0
    foreach goal $target mean $means delay $added {
        set worst [expr {max($worst, abs($goal - $mean - $delay) / $goal)}]
    }
    return $worst
}

estimate_parasitics -placement
set target [mean_arrivals $trunk_clock]
set root_pads {}

foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq $trunk_clock} {
        continue
    }
    set port_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
    if {[llength [$port_net getITerms]] != 1} {
        continue
    }
    set root_input [lindex [$port_net getITerms] 0]

    # Delay of each pad cell at each corner, in front of this root
    array unset scene_delays
    foreach cell $::pad_cells {
        set pad [pad_branch $root_input $cell "${name}_probe"]
        estimate_parasitics -placement
        set scene_delays($cell) [lmap scene $::scenes {expr {
            [scene_arrival [get_pins "[$pad getName]/X"] $scene] - [scene_arrival [get_pins "[$pad getName]/A"] $scene]}}]
        set pad_net [[$pad findITerm X] getNet]
        $root_input disconnect
        $root_input connect $port_net
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
    }

    set means [mean_arrivals $name]
    set added [lrepeat [llength $::scenes] 0.0]
    set count 0
    while {$count < $rounds} {
        set current [worst_share $target $means $added]
        set chosen ""
        foreach cell $::pad_cells {
            set trial [worst_share $target $means [lmap a $added d $scene_delays($cell) {expr {$a + $d}}]]
            if {$trial < $current} {
                set current $trial
                set chosen $cell
            }
        }
        if {$chosen eq ""} {
            break
        }
        lappend root_pads [pad_branch $root_input $chosen "${name}_root_pad$count"]
        set root_input [[[lindex [$port_net getITerms] 0] getInst] findITerm A]
        set added [lmap a $added d $scene_delays($chosen) {expr {$a + $d}}]
        incr count
    }
    estimate_parasitics -placement
    set means [mean_arrivals $name]
    puts [format "clock balance: %s, %d root pads, mean arrival %s ns against %s" $name $count \
        [join [lmap mean $means {format %.3f $mean}] /] [join [lmap goal $target {format %.3f $goal}] /]]
}

# ------------------------------------------------------------
# Trunk kept as balanced
# ------------------------------------------------------------

# Fans, pads and repeaters run as single-load stages down to the last
# repeater of each chain; later repairs leave them, the root pads of the
# other clocks and their nets alone
set kept $root_pads
foreach net $fan_nets {
    lappend kept [[$net getFirstOutput] getInst]
}
foreach head [branch_heads $fan_nets] {
    set inst [$head getInst]
    while 1 {
        lappend kept $inst
        set net [[$inst findITerm X] getNet]
        set loads [branch_heads [list $net]]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] findITerm X] eq "NULL"} {
            break
        }
        set inst [[lindex $loads 0] getInst]
    }
}
foreach inst $kept {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}
puts "clock balance: [llength $kept] trunk cells kept"
