# ------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set limits [dict create \
    aspect            {1.40 1.60} \
    notch_width       {0.33 0.37} \
    notch_height      {0.43 0.47} \
    start_utilization {0.44 0.46} \
    utilization       {0.40 0.60} \
    cell_area_growth  {0.95 1.40} \
    macro_spacing     50.0 \
    pin_edge_rows     20.0 \
    tap_row_height    14.0 \
    corner_reach      150.0 \
    track_period      6.9 \
    track_offset      0.8 \
    chains            8 \
    enable_fanout     32 \
    top_layer         met4 \
    bottom_layer      met1]

set ::failures 0

proc report {ok what} {
    if {$ok} {
        puts "ok    $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

proc within {value range} {
    lassign $range low high
    return [expr {$value >= $low && $value <= $high}]
}

# ------------------------------------------------------------
# Design and flow settings
# ------------------------------------------------------------

if {[info exists ::env(FLOW_VARS)] && [file exists $::env(FLOW_VARS)]} {
    source $::env(FLOW_VARS)
}
set input $::env(FLOW_DB)
if {[file extension $input] eq ".def"} {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_def $input
} else {
    read_db $input
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
lassign [die_notch_corner] notch_x notch_y
lassign [core_notch_corner] core_notch_x core_notch_y

proc um2 {area} {
    return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

proc in_notch {box} {
    global notch_x notch_y die
    return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y \
        && [$box xMin] < [$die xMax] && [$box yMin] < [$die yMax]}]
}

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------

set width  [microns [$die dx]]
set height [microns [$die dy]]
set notch_w [microns [expr {[$die xMax] - $notch_x}]]
set notch_h [microns [expr {[$die yMax] - $notch_y}]]
puts [format "outline: die %.2f x %.2f um, notch %.2f x %.2f um" $width $height $notch_w $notch_h]
report [expr {[llength [[$block getDieAreaPolygon] getPoints]] == 6}] "die is an L of six vertices"
report [within [expr {$width / $height}] [dict get $limits aspect]] \
    [format "aspect %.3f within %s" [expr {$width / $height}] [dict get $limits aspect]]
report [within [expr {$notch_w / $width}] [dict get $limits notch_width]] \
    [format "notch width %.3f of the die within %s" [expr {$notch_w / $width}] [dict get $limits notch_width]]
report [within [expr {$notch_h / $height}] [dict get $limits notch_height]] \
    [format "notch height %.3f of the die within %s" [expr {$notch_h / $height}] [dict get $limits notch_height]]

# ------------------------------------------------------------
# Utilization over the L
# ------------------------------------------------------------

set l_area [core_l_area]
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set filler_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [string match "${::cell_prefix}decap_*" [$master getName]]} {
        # Filler and decap cells of a routed layout fill the free rows
        set filler_area [expr {$filler_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / $l_area}]
puts [format "utilization: L core %.0f um2, macros %.0f, cells %.0f, taps %.0f, filler and decap %.0f" \
    $l_area $macro_area $cell_area $tap_area $filler_area]
report [within $utilization [dict get $limits utilization]] \
    [format "placed utilization over the L %.3f within %s" $utilization [dict get $limits utilization]]

# The outline is sized from CELL_AREA_UM2; a setting left behind by a
# new synthesis shows as cell area out of step with it
if {[info exists ::env(CELL_AREA_UM2)]} {
    set planned_area $::env(CELL_AREA_UM2)
    set start_utilization [expr {($planned_area + $tap_area + $macro_area) / $l_area}]
    report [within $start_utilization [dict get $limits start_utilization]] \
        [format "starting utilization over the L %.3f within %s" $start_utilization [dict get $limits start_utilization]]
    set growth [expr {$cell_area / $planned_area}]
    report [within $growth [dict get $limits cell_area_growth]] \
        [format "placed cell area %.2f times CELL_AREA_UM2 (%.0f), within %s" \
            $growth $planned_area [dict get $limits cell_area_growth]]
} else {
    report 0 "flow setting CELL_AREA_UM2 present"
}

# ------------------------------------------------------------
# Notch
# ------------------------------------------------------------

# Instances and rows
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [in_notch [$inst getBBox]]} {
        lappend intruders [$inst getName]
    }
}
report [expr {$intruders eq {}}] "no instance in the notch ([llength $intruders] found)"

set rows_in_notch 0
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        incr rows_in_notch
    }
}
report [expr {$rows_in_notch == 0}] "no row in the notch ($rows_in_notch found)"

proc covers_notch {box} {
    global notch_x notch_y die
    return [expr {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y \
        && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]}]
}

# Keep-outs
set hard_cover 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers_notch [$blockage getBBox]]} {
        set hard_cover 1
    }
}
report $hard_cover "hard placement blockage over the notch"

set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers_notch $box]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers [$layer getName]
    }
}
report [expr {$open_layers eq {}}] "routing blockage over the notch on every layer (open: $open_layers)"

# ------------------------------------------------------------
# Pins by interface
# ------------------------------------------------------------

proc pin_edge {bterm} {
    global die notch_x notch_y
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[notch_gap $bterm] ne ""} {
        return [expr {[$box yMin] >= $notch_y ? "notch_vertical" : "notch_horizontal"}]
    }
    return inside
}

# Distance from a pin to the inner edge it faces, if within a micron
proc notch_gap {bterm} {
    global notch_x notch_y
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set reach [dbu 1.0]
    set gap_x [expr {$notch_x - [$box xMax]}]
    set gap_y [expr {$notch_y - [$box yMax]}]
    if {$gap_x >= 0 && $gap_x <= $reach && [$box yMin] >= $notch_y} {
        return $gap_x
    }
    if {$gap_y >= 0 && $gap_y <= $reach && [$box xMin] >= $notch_x} {
        return $gap_y
    }
    return ""
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pattern, allowed edges, and where along them
set pin_rules {
    {smp_*     {notch_vertical notch_horizontal} corner}
    {clk       {notch_vertical}                  corner}
    {rst_n     {notch_vertical}                  corner}
    {evt_*     {south}                           west_half}
    {reg_*     {west}                            upper}
    {scan_*    {west}                            upper}
}

set top_layer [$tech findLayer [dict get $limits top_layer]]
set reach [dbu [dict get $limits corner_reach]]
foreach rule $pin_rules {
    lassign $rule pattern edges stretch
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        if {[$bterm getBPins] eq {}} {
            lappend misplaced [$bterm getName]
            continue
        }
        set edge [pin_edge $bterm]
        lassign [pin_centre $bterm] x y
        switch $stretch {
            corner    { set inside [expr {abs($x - $notch_x) + abs($y - $notch_y) <= $reach}] }
            west_half { set inside [expr {$x <= [$die xMin] + [$die dx] / 2}] }
            upper     { set inside [expr {$y >= $notch_y}] }
        }
        if {$edge ni $edges || !$inside} {
            lappend misplaced [$bterm getName]
        }
    }
    report [expr {$count > 0 && $misplaced eq {}}] \
        "$count pins $pattern on $edges ($stretch); misplaced: [lrange $misplaced 0 5]"
}

# Unassigned ports, revision B room, layers
set lower_west {}
set high_pins {}
set unruled {}
set touching {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set ruled 0
    foreach rule $pin_rules {
        if {[string match [lindex $rule 0] [$bterm getName]]} {
            set ruled 1
        }
    }
    if {!$ruled} {
        lappend unruled [$bterm getName]
    }
    if {[$bterm getBPins] eq {}} {
        continue
    }
    lassign [pin_centre $bterm] x y
    if {[pin_edge $bterm] eq "west" && $y < [$die yMin] + [$die dy] / 3} {
        lappend lower_west [$bterm getName]
    }
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
            lappend high_pins [$bterm getName]
        }
    }
    set gap [notch_gap $bterm]
    if {$gap ne ""} {
        set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
        if {$gap < [notch_standoff [$layer getName]]} {
            lappend touching [$bterm getName]
        }
    }
}
report [expr {$unruled eq {}}] "every port belongs to an interface ([lrange $unruled 0 5])"
report [expr {$touching eq {}}] "notch pins clear of the notch by the wide-metal spacing ([lrange $touching 0 5])"
report [expr {$lower_west eq {}}] "lower third of the west edge free for revision B ([lrange $lower_west 0 5])"
report [expr {$high_pins eq {}}] "no signal pin above [dict get $limits top_layer] ([lrange $high_pins 0 5])"

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

# Count and bands
set srams [sram_instances]
report [expr {[llength $srams] == 10}] "[llength $srams] SRAMs"

set prev_banks {}
set detector_banks {}
foreach wrapper {u_prev_even u_prev_odd} {
    lappend prev_banks [find_sram $wrapper]
}
foreach wrapper {u_row0 u_row1 u_row2 u_row3 u_row4 u_row5 u_noise0 u_noise1} {
    lappend detector_banks [find_sram $wrapper]
}

# Orientation
foreach inst $prev_banks {
    set side [instance_pin_side $inst dout1\[0\]]
    report [expr {$side eq "S"}] "[$inst getName] [$inst getOrient]: read port faces $side"
    report [expr {[[$inst getBBox] yMin] >= $core_notch_y}] "[$inst getName] in the upper band"
}

foreach inst $detector_banks {
    report [expr {[[$inst getBBox] yMax] <= $core_notch_y}] "[$inst getName] in the lower band"
}

# Port 0 towards the channel between the rows
set centres {}
foreach inst $detector_banks {
    set box [$inst getBBox]
    lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
}
set channel_y [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
foreach inst $detector_banks {
    set box [$inst getBBox]
    set toward [expr {([$box yMin] + [$box yMax]) / 2 < $channel_y ? "N" : "S"}]
    set side [instance_pin_side $inst dout0\[0\]]
    report [expr {$side eq $toward}] "[$inst getName] [$inst getOrient]: port 0 faces $side, channel to the $toward"
}

proc box_gap {a b} {
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    return [expr {max($dx, $dy)}]
}

# Spacing
set closest ""
for {set i 0} {$i < [llength $srams]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $srams]} {incr j} {
        set gap [box_gap [[lindex $srams $i] getBBox] [[lindex $srams $j] getBBox]]
        if {$closest eq "" || $gap < $closest} {
            set closest $gap
        }
    }
}
report [expr {[microns $closest] >= [dict get $limits macro_spacing]}] \
    [format "closest macros %.2f um apart, at least %.1f" [microns $closest] [dict get $limits macro_spacing]]

# Soft blockages in the row gaps
foreach west $srams {
    set wb [$west getBBox]
    set neighbour ""
    foreach east $srams {
        set eb [$east getBBox]
        if {[$eb xMin] > [$wb xMax] && [$eb yMin] < [$wb yMax] && [$eb yMax] > [$wb yMin]
            && ($neighbour eq "" || [$eb xMin] < [[$neighbour getBBox] xMin])} {
            set neighbour $east
        }
    }
    if {$neighbour eq ""} {
        continue
    }
    set gap_x [expr {([$wb xMax] + [[$neighbour getBBox] xMin]) / 2}]
    set gap_y [expr {([$wb yMin] + [$wb yMax]) / 2}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $gap_x && [$box xMax] >= $gap_x
            && [$box yMin] <= $gap_y && [$box yMax] >= $gap_y} {
            set covered 1
        }
    }
    report $covered "soft blockage between [$west getName] and [$neighbour getName]"
}

# An edge with a connected pin needs rows for its wires; any other edge
# is flush with the core or leaves rows tall enough for taps.
proc used_sides {inst} {
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set side [instance_pin_side $inst [[$iterm getMTerm] getName]]
        if {$side ni $sides} {
            lappend sides $side
        }
    }
    return $sides
}

proc core_room {inst side} {
    global core core_notch_x core_notch_y
    set box [$inst getBBox]
    switch $side {
        W { return [expr {[$box xMin] - [$core xMin]}] }
        S { return [expr {[$box yMin] - [$core yMin]}] }
        N {
            set top [expr {[$box xMax] > $core_notch_x ? $core_notch_y : [$core yMax]}]
            if {[$box yMin] >= $core_notch_y} { set top [$core yMax] }
            return [expr {$top - [$box yMax]}]
        }
        E {
            set right [expr {[$box yMax] > $core_notch_y ? $core_notch_x : [$core xMax]}]
            return [expr {$right - [$box xMax]}]
        }
    }
}

set pin_rows [dbu [dict get $limits pin_edge_rows]]
set tap_rows [dbu [dict get $limits tap_row_height]]
foreach inst $srams {
    set used [used_sides $inst]
    set box [$inst getBBox]
    foreach side {N S E W} {
        set room [core_room $inst $side]
        if {$side in $used} {
            set ok [expr {$room >= $pin_rows}]
            set need "at least [dict get $limits pin_edge_rows]"
        } else {
            set ok [expr {$room == 0 || $room >= $tap_rows}]
            set need "flush or at least [dict get $limits tap_row_height]"
        }
        report $ok [format "%s side %s%s: %.2f um to the core edge, %s" [$inst getName] $side \
            [expr {$side in $used ? " (pins)" : ""}] [microns $room] $need]
    }

    # Routing grid and status
    set top [microns [$box yMax]]
    set residue [expr {fmod($top - [dict get $limits track_offset], [dict get $limits track_period])}]
    set residue [expr {min($residue, [dict get $limits track_period] - $residue)}]
    set site [[lindex [$block getRows] 0] getSite]
    set on_site [expr {([$box xMin] - [$core xMin]) % [$site getWidth] == 0}]
    report [expr {$residue < 0.01 && $on_site}] \
        [format "%s top edge %.2f on the %.1f um period, x on the site grid" [$inst getName] $top [dict get $limits track_period]]
    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed ([$inst getPlacementStatus])"
    report [expr {[$inst getHalo] ne "NULL"}] "[$inst getName] has a halo"
}

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

# Loads past buffers and inverters, each with its inversion count
proc net_loads {net} {
    set loads {}
    set queue [list [list $net 0]]
    while {$queue ne {}} {
        set queue [lassign $queue entry]
        lassign $entry current parity
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list $bterm $parity]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            # Buffers, and the delay cells that hold repair puts on scan links
            set buffer [expr {[string match "${::cell_prefix}*buf*" $name]
                              || [string match "${::cell_prefix}dlygate*" $name]
                              || [string match "${::cell_prefix}dlymetal*" $name]}]
            set inverter [string match "${::cell_prefix}*inv_*" $name]
            if {($buffer || $inverter) && [single_input $inst] ne ""} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$parity + $inverter}]]
                    }
                }
            } else {
                lappend loads [list $iterm $parity]
            }
        }
    }
    return $loads
}

proc next_in_chain {net} {
    set found {}
    foreach entry [net_loads $net] {
        lassign $entry load parity
        if {[string match "*dbBTerm*" $load]} {
            if {[string match "scan_out*" [$load getName]]} {
                lappend found [list $load $parity]
            }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
            lappend found [list $load $parity]
        }
    }
    return $found
}

# Scan flops; spare flops stay off the chains until a metal change uses one
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
            continue
        }
        lappend flops $inst
    }
}
if {$spare_flops} {
    puts "spare flops off the chains: $spare_flops"
}
set plain {}
foreach inst $flops {
    if {![is_scan_flop $inst]} {
        lappend plain [$inst getName]
    }
}
report [expr {$plain eq {}}] "[llength $flops] flops, all scan flops ([llength $plain] plain)"

# Walk each chain from its input
set chain_domains [dict create 0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 reg_clk]
set stitched [dict create]
set lengths [dict create]
for {set chain 0} {$chain < [dict get $limits chains]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        report 0 "chain $chain: no scan_in\[$chain\] net"
        continue
    }
    set net [$port getNet]
    set members {}
    set end ""
    set problem ""
    while {$problem eq ""} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            set problem "[llength $next] scan loads after [llength $members] flops"
            break
        }
        lassign [lindex $next 0] next parity
        if {$parity % 2} {
            set problem "inverted link after [llength $members] flops"
            break
        }
        if {[string match "*dbBTerm*" $next]} {
            set end [$next getName]
            break
        }
        set inst [$next getInst]
        if {[dict exists $stitched [$inst getName]]} {
            set problem "loops back at [$inst getName]"
            break
        }
        dict set stitched [$inst getName] $chain
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set problem "[$inst getName] drives nothing"
        }
    }
    set domains {}
    foreach inst $members {
        set domain [flop_domain $inst]
        if {$domain ni $domains} {
            lappend domains $domain
        }
    }
    set want [dict get $chain_domains $chain]
    set last [lindex $members end]
    report [expr {$problem eq "" && $end eq "scan_out\[$chain\]"}] \
        "chain $chain: scan_in\[$chain\] to $end through [llength $members] flops $problem"
    report [expr {$domains eq [list $want]}] "chain $chain: clocks $domains, expected $want"
    report [expr {$last ne "" && ![is_sync_first_stage $last]}] \
        "chain $chain: ends on [expr {$last eq "" ? "nothing" : [$last getName]}], no synchronizer first stage"
    dict set lengths $chain [llength $members]
}

# Balance and coverage
set data_lengths {}
foreach chain {0 1 2 3 4 5 6} {
    if {[dict exists $lengths $chain]} {
        lappend data_lengths [dict get $lengths $chain]
    }
}
if {[llength $data_lengths] == 7} {
    set spread [expr {[tcl::mathfunc::max {*}$data_lengths] - [tcl::mathfunc::min {*}$data_lengths]}]
    report [expr {$spread <= 1}] "clk chains balanced: $data_lengths"
}
report [expr {[dict size $stitched] == [llength $flops]}] \
    "[dict size $stitched] of [llength $flops] flops on a chain"

# Shift enable tree
set enable [$block findBTerm scan_en]
set reached 0
set port_fanout 0
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set port_fanout [expr {[llength [[$enable getNet] getITerms]]}]
    foreach entry [net_loads [$enable getNet]] {
        lassign $entry load parity
        if {![string match "*dbBTerm*" $load] && [[$load getMTerm] getName] eq "SCE" && $parity % 2 == 0} {
            incr reached
        }
    }
}
report [expr {$reached == [llength $flops]}] "scan_en reaches $reached of [llength $flops] flops, uninverted"
report [expr {$port_fanout <= [dict get $limits enable_fanout]}] \
    "scan_en port drives $port_fanout pins, at most [dict get $limits enable_fanout] (buffered)"

# ------------------------------------------------------------
# Routing layers and supplies
# ------------------------------------------------------------

foreach {name want} [list MIN_ROUTING_LAYER [dict get $limits bottom_layer] MAX_ROUTING_LAYER [dict get $limits top_layer]] {
    set value [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
    report [expr {$value eq $want}] "flow setting $name = $value, expected $want"
}

# Wiring by layer
set signal_met5 {}
set grid_layers {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            if {!$supply && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend signal_met5 [$net getName]
            }
            if {$supply && [$layer getName] ni $grid_layers} {
                lappend grid_layers [$layer getName]
            }
        }
    }
}
report [expr {$signal_met5 eq {}}] "no signal wiring above [dict get $limits top_layer]"
foreach layer {met1 met4 met5} {
    report [expr {$layer in $grid_layers}] "supply grid on $layer"
}

# SRAM supplies
foreach inst $srams {
    set joined 1
    foreach {pin net} {vccd1 VPWR vssd1 VGND} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            set joined 0
        }
    }
    report $joined "[$inst getName] vccd1/vssd1 on VPWR/VGND"
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

if {$::failures > 0} {
    puts "check_floorplan: $::failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
