# ------------------------------------------------------------
# clock_trunk.tcl : clk trunk from the notch pin to tap groups
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tie_padding.tcl]

# The tree builder alone joins branches two to four at a time from the
# middle of the sinks, which took 10 to 13 levels and over 3.5 ns from
# the pin at the notch corner. Here the clock runs from its pin over
# repeater chains straight to taps, one for each group of registers, and
# the builder grows only the trees below the taps.
set ::trunk_cell     ${::cell_prefix}clkbuf_16
set ::gate_reach     400.0
set ::tap_sinks      250
set ::branch_gates   6
set ::repeater_span  1300.0
set ::fan_chains     8

# A level with an outline of its own may set the group size, the span
# and the root's place in um (CLOCK_TAP_SINKS, CLOCK_REPEATER_SPAN,
# CLOCK_ROOT); the root otherwise stands beside the pin
if {[info exists ::env(CLOCK_TAP_SINKS)] && $::env(CLOCK_TAP_SINKS) ne ""} {
    set ::tap_sinks $::env(CLOCK_TAP_SINKS)
}
if {[info exists ::env(CLOCK_REPEATER_SPAN)] && $::env(CLOCK_REPEATER_SPAN) ne ""} {
    set ::repeater_span $::env(CLOCK_REPEATER_SPAN)
}

set block [ord::get_db_block]

# ------------------------------------------------------------
# Groups of sinks
# ------------------------------------------------------------

proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# k-means on Manhattan distance, started from points spread along x
proc group_sinks {sinks count} {
    set points [lmap sink $sinks {sink_point $sink}]
    set order  [lsort -integer -indices [lmap point $points {lindex $point 0}]]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $points [lindex $order [expr {(2 * $k + 1) * [llength $order] / (2 * $count)}]]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat $count {}]
        set places [lrepeat $count {}]
        foreach sink $sinks point $points {
            lassign $point x y
            set nearest 0
            set best ""
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $k
                }
            }
            lset groups $nearest [concat [lindex $groups $nearest] [list $sink]]
            lset places $nearest [concat [lindex $places $nearest] [list $point]]
        }
        for {set k 0} {$k < $count} {incr k} {
            if {[lindex $places $k] ne {}} {
                lset centres $k [centre_of [lindex $places $k]]
            }
        }
    }
    set kept_groups {}
    set kept_centres {}
    foreach group $groups centre $centres {
        if {$group ne {}} {
            lappend kept_groups $group
            lappend kept_centres $centre
        }
    }
    return [list $kept_groups $kept_centres]
}

proc new_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc move_sinks {sinks net} {
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
}

proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# ------------------------------------------------------------
# Gated memory clocks
# ------------------------------------------------------------

# A memory whose port-0 clock comes through a gate (CLOCK_MEMORY_GATES)
# gets that gate beside its clock pin. The registers that drive its
# input pins move below a gate of the same kind with its enable tied
# high, and both gates hang from the end of one chain: the pin then
# comes one gate below the chain end and the registers one gate and
# their tree below it, so the pin never trails them. Those pins take no
# hold buffer, as the memory view limits their slew to 0.04 ns.
set memory_gate_sets {}
if {[info exists ::env(CLOCK_MEMORY_GATES)] && $::env(CLOCK_MEMORY_GATES)} {
    set claimed [dict create]
    set index 0
    foreach memory [sram_instances] {
        set clock_iterm [$memory findITerm clk0]
        set driver [[$clock_iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_gate [$driver getInst]]} {
            continue
        }
        set gate      [$driver getInst]
        set gate_net  [[$gate findITerm CLK] getNet]
        set box       [$clock_iterm getBBox]
        set outline   [$memory getBBox]
        set clearance [dbu 12]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch [instance_pin_side $memory clk0] {
            N {set y [expr {[$outline yMax] + $clearance}]}
            S {set y [expr {[$outline yMin] - $clearance - [[$gate getMaster] getHeight]}]}
            E {set x [expr {[$outline xMax] + $clearance}]}
            W {set x [expr {[$outline xMin] - $clearance - [[$gate getMaster] getWidth]}]}
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED

        # Registers behind the input pins, through buffers and inverters
        set registers {}
        foreach iterm [$memory getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![regexp {^(addr0|din0|wmask0|csb0|web0)} $pin]} {
                continue
            }
            lassign [net_source [$iterm getNet]] kind source
            if {$kind ne "cell" || ![is_flop $source]} {
                continue
            }
            set register_clock [flop_clock_iterm $source]
            if {[$register_clock getNet] ne $gate_net || [dict exists $claimed [$source getName]]} {
                continue
            }
            dict set claimed [$source getName] 1
            lappend registers $register_clock
        }
        if {$registers eq {}} {
            error "[$memory getName]: gated clock pin with no input registers on the clock"
        }

        # Matching gate, enable tied high
        lassign [centre_of [lmap register $registers {sink_point $register}]] cx cy
        set tied [new_cell ${::cell_prefix}sdlclkp_4 "clk_input_gate_$index" $cx $cy]
        set tie  [new_cell ${::cell_prefix}conb_1 "clk_input_tie_$index" $cx $cy]
        set high [odb::dbNet_create $block "clk_input_enable_$index"]
        set low  [odb::dbNet_create $block "clk_input_test_$index"]
        [$tie findITerm HI] connect $high
        [$tied findITerm GATE] connect $high
        [$tie findITerm LO] connect $low
        [$tied findITerm SCE] connect $low
        [$tied findITerm CLK] connect $gate_net
        set input_net [new_clock_net "clk_input_net_$index"]
        [$tied findITerm GCLK] connect $input_net
        move_sinks $registers $input_net
        lappend memory_gate_sets [list [$memory getName] [$gate getName] "clk_input_gate_$index"]
        puts [format "clock memory gate: %s, %d input registers below clk_input_gate_%d" \
            [$memory getName] [llength $registers] $index]
        incr index
    }

    # Memory input nets are held from here on, so that neither timing
    # repair nor the router's repair puts a cell on them
    set held 0
    foreach memory [sram_instances] {
        foreach iterm [$memory getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]
                && [regexp {^(addr|din|wmask|csb|web)[01]} [[$iterm getMTerm] getName]]} {
                [$iterm getNet] setDoNotTouch 1
                incr held
            }
        }
    }
    puts "clock memory gate: $held memory input pins on held nets"
}

# ------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------

# A gate whose registers spread along the channel puts a long, slow
# subtree behind it. Each gate spanning more than the reach is copied
# for every further group of its registers; copies share its inputs.
foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} {
        continue
    }
    set net   [[$gate findITerm GCLK] getNet]
    set sinks [loads_of $net]
    set xs [lmap sink $sinks {lindex [sink_point $sink] 0}]
    set ys [lmap sink $sinks {lindex [sink_point $sink] 1}]
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set count [expr {int(ceil($span / $::gate_reach))}]
    if {$count < 2} {
        continue
    }
    lassign [group_sinks $sinks $count] groups centres
    set inputs {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    for {set k 0} {$k < [llength $groups]} {incr k} {
        lassign [lindex $centres $k] x y
        if {$k == 0} {
            $gate setLocation $x $y
            continue
        }
        set copy [new_cell [[$gate getMaster] getName] "[$gate getName]_copy$k" $x $y]
        foreach {pin input} $inputs {
            [$copy findITerm $pin] connect $input
        }
        set copy_net [new_clock_net "[$net getName]_copy$k"]
        [$copy findITerm GCLK] connect $copy_net
        move_sinks [lindex $groups $k] $copy_net
    }
    puts [format "clock gate %s: %.0f um of registers in %d groups" [$gate getName] $span [llength $groups]]
}

# ------------------------------------------------------------
# Clock with the most sinks
# ------------------------------------------------------------

set clock_nets {}
set trunk_port ""
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        lappend clock_nets $net
        if {$trunk_port eq "" || [$net getITermCount] > [[$trunk_port getNet] getITermCount]} {
            set trunk_port $bterm
        }
    }
}
set clock_net [$trunk_port getNet]
set clock_name [$trunk_port getName]

# ------------------------------------------------------------
# Tap groups
# ------------------------------------------------------------

# Registers and memory pins form the tap groups; the clock gates near
# each tap get a branch of their own, so that their registers, one gate
# later, come out near the others.
# Spare flops join the nearest group afterwards, so that they do not
# move the groups of the design's own sinks.
set gates {}
set sinks {}
set spares {}
set memory_members [dict create]
foreach set_entry $memory_gate_sets {
    lassign $set_entry memory_name gate_name tied_name
    dict set memory_members $gate_name $memory_name
    dict set memory_members $tied_name $memory_name
}
set memory_sets [dict create]
foreach iterm [loads_of $clock_net] {
    set owner ""
    foreach {member memory_name} $memory_members {
        if {[[$iterm getInst] getName] eq $member || [string match "${member}_copy*" [[$iterm getInst] getName]]} {
            set owner $memory_name
        }
    }
    if {$owner ne ""} {
        dict lappend memory_sets $owner $iterm
    } elseif {[is_clock_gate [$iterm getInst]]} {
        lappend gates $iterm
    } elseif {[string match spare_* [[$iterm getInst] getName]]} {
        lappend spares $iterm
    } else {
        lappend sinks $iterm
    }
}
set count [expr {int(ceil(double([llength $sinks]) / $::tap_sinks))}]
lassign [group_sinks $sinks $count] groups centres

proc nearest_centre {iterm centres} {
    lassign [sink_point $iterm] x y
    set nearest 0
    set best ""
    for {set k 0} {$k < [llength $centres]} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $k
        }
    }
    return $nearest
}
foreach iterm $spares {
    set k [nearest_centre $iterm $centres]
    lset groups $k [concat [lindex $groups $k] [list $iterm]]
}

set gate_groups [lrepeat [llength $centres] {}]
foreach iterm $gates {
    set nearest [nearest_centre $iterm $centres]
    lset gate_groups $nearest [concat [lindex $gate_groups $nearest] [list $iterm]]
}

# Each branch: its sinks, the point its last repeater drives them from,
# and whether the builder grows a tree below it
# A memory clock pin far from the centre of its group, such as a
# previous-turn bank's write clock on the outer edge, would make that
# group's tree the deepest; it gets a chain of its own that ends at the
# pin (CLOCK_MEMORY_REACH in um, off when unset)
set branches {}
set tree_nets {}
set memory_reach ""
if {[info exists ::env(CLOCK_MEMORY_REACH)] && $::env(CLOCK_MEMORY_REACH) ne ""} {
    set memory_reach [dbu $::env(CLOCK_MEMORY_REACH)]
}
foreach group $groups centre $centres gate_group $gate_groups {
    if {$memory_reach ne ""} {
        lassign $centre cx cy
        set kept {}
        foreach iterm $group {
            lassign [sink_point $iterm] x y
            if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && abs($x - $cx) + abs($y - $cy) > $memory_reach} {
                lappend branches [list [list $iterm] [list $x $y] direct]
                puts [format "clock trunk: %s/%s on a chain of its own, %.0f um from its group" \
                    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [microns [expr {abs($x - $cx) + abs($y - $cy)}]]]
            } else {
                lappend kept $iterm
            }
        }
        set group $kept
    }
    lappend branches [list $group $centre tree]
    if {$gate_group eq {}} {
        continue
    }
    set parts [expr {int(ceil(double([llength $gate_group]) / $::branch_gates))}]
    foreach part [lindex [group_sinks $gate_group $parts] 0] {
        lappend branches [list $part [centre_of [lmap iterm $part {sink_point $iterm}]] gates]
    }
    foreach iterm $gate_group {
        lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
}

# A gated memory's branch ends between its two gates; the registers'
# gates get trees, the memory's gate drives its pin alone
dict for {memory_name members} $memory_sets {
    lappend branches [list $members [centre_of [lmap iterm $members {sink_point $iterm}]] gates]
    foreach iterm $members {
        if {[string match clk_input_gate_* [[$iterm getInst] getName]]} {
            lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
        }
    }
}

# ------------------------------------------------------------
# Trunk
# ------------------------------------------------------------

# Fans at the pin share out the chains, one for each branch, so that no
# cell drives more than a few of them and a change to one chain barely
# moves the rest. Each chain starts beside its fan, which so drives
# short wires only, and has a repeater every span along the straight
# way to its branch; legalization moves those that land on a macro to
# the nearest row.
set pin_box [[lindex [$trunk_port getBPins] 0] getBBox]
set core    [$block getCoreArea]
set root_x  [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 10])}]
set root_y  [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 10])}]
if {[info exists ::env(CLOCK_ROOT)] && $::env(CLOCK_ROOT) ne ""} {
    lassign $::env(CLOCK_ROOT) x y
    set root_x [dbu $x]
    set root_y [dbu $y]
}

set fans [expr {int(ceil(double([llength $branches]) / $::fan_chains))}]
set fan_nets {}
for {set fan 0} {$fan < $fans} {incr fan} {
    set cell [new_cell $::trunk_cell "${clock_name}_fan_$fan" $root_x $root_y]
    [$cell findITerm A] connect $clock_net
    set net [new_clock_net "${clock_name}_fan_net_$fan"]
    [$cell findITerm X] connect $net
    lappend fan_nets $net
}

set repeaters 0
set index 0
foreach branch $branches {
    lassign $branch members centre kind
    lassign $centre x y
    set length [microns [expr {abs($x - $root_x) + abs($y - $root_y)}]]
    set stages [expr {max(1, int(ceil($length / $::repeater_span)))}]
    set driver_net [lindex $fan_nets [expr {$index % $fans}]]
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set at_x [expr {$root_x + ($x - $root_x) * $stage / $stages}]
        set at_y [expr {$root_y + ($y - $root_y) * $stage / $stages}]
        set repeater [new_cell $::trunk_cell "${clock_name}_trunk_${index}_$stage" $at_x $at_y]
        [$repeater findITerm A] connect $driver_net
        if {$stage < $stages} {
            set driver_net [new_clock_net "${clock_name}_trunk_net_${index}_$stage"]
        } else {
            set driver_net [new_clock_net "${clock_name}_${kind}_net_$index"]
        }
        [$repeater findITerm X] connect $driver_net
        incr repeaters
    }
    move_sinks $members $driver_net
    if {$kind eq "tree"} {
        lappend tree_nets $driver_net
    }
    incr index
}
puts [format "clock trunk: %s, %d branches to %d tap groups, %d repeaters" $clock_name \
    [llength $branches] [llength $groups] $repeaters]

# ------------------------------------------------------------
# Nets for the tree builder
# ------------------------------------------------------------

# The builder grows trees on the taps, the gated nets and the other
# clocks, and leaves the trunk as it stands
foreach net $clock_nets {
    if {$net ne $clock_net} {
        lappend tree_nets $net
    }
}
detailed_placement
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [lmap net $tree_nets {$net getName}]]]
