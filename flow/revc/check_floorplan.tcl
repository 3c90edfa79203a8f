# ------------------------------------------------------------
# check_floorplan.tcl : revision C placed design against its floorplan
# ------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

set limits [dict create \
    part_tolerance    0.01 \
    utilization       0.54 \
    macro_spacing     50.0 \
    pin_edge_rows     20.0 \
    tap_row_height    14.0 \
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

# ------------------------------------------------------------
# Design and flow settings
# ------------------------------------------------------------

if {[info exists ::env(FLOW_VARS)]} {
    if {[file exists $::env(FLOW_VARS)]} {
        source $::env(FLOW_VARS)
    } else {
        report 0 "flow variables $::env(FLOW_VARS) present"
    }
}

set settings {
    REVC_SLOT_UM REVC_MAX_DIE_UM2 REVC_COLUMN_UM REVC_GAP_UM REVC_EAST_STRIP_UM
    REVC_SOUTH_STRIP_UM REVC_CHANNEL_UM REVC_NORTH_STRIP_UM DIE_AREA CORE_AREA MACRO_PLACE_HALO
}
set missing {}
foreach name $settings {
    if {![info exists ::env($name)]} {
        lappend missing $name
    }
}
if {$missing ne {}} {
    report 0 "flow settings present (missing: $missing)"
    puts "check_floorplan: $::failures failed"
    exit 1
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

proc um2 {area} {
    return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# ------------------------------------------------------------
# Outline in the slot
# ------------------------------------------------------------

set width  [microns [$die dx]]
set height [microns [$die dy]]
lassign $::env(REVC_SLOT_UM) slot_width slot_height
puts [format "outline: die %.2f x %.2f um, %.0f um2" $width $height [expr {$width * $height}]]
report [expr {$width <= $slot_width && $height <= $slot_height}] \
    [format "die %.2f x %.2f um within the slot %s x %s um" $width $height $slot_width $slot_height]
report [expr {$width * $height <= $::env(REVC_MAX_DIE_UM2)}] \
    [format "die area %.0f um2, at most %s" [expr {$width * $height}] $::env(REVC_MAX_DIE_UM2)]

# The polygon may close on its first vertex
set vertices [[$block getDieAreaPolygon] getPoints]
if {[llength $vertices] > 1 && [lindex $vertices 0] eq [lindex $vertices end]} {
    set vertices [lrange $vertices 0 end-1]
}
set corners 0
foreach point [lsort -unique $vertices] {
    lassign $point x y
    if {$x in [list [$die xMin] [$die xMax]] && $y in [list [$die yMin] [$die yMax]]} {
        incr corners
    }
}
report [expr {[llength $vertices] == 4 && $corners == 4}] \
    "die is a rectangle of four vertices ([llength $vertices] vertices, $corners on the corners)"

foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set placed  [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [microns $value]}]
    set planned [lmap value $::env($name) {format %.2f $value}]
    report [expr {$placed eq $planned}] "flow setting $name [join $planned], placed [join $placed]"
}

# ------------------------------------------------------------
# Memory rows
# ------------------------------------------------------------

set srams [sram_instances]
report [expr {[llength $srams] == 10}] "[llength $srams] SRAMs"

# Rows from the south, each from the west
set bottoms [dict create]
foreach inst $srams {
    dict lappend bottoms [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
}
set rows {}
foreach bottom [lsort -integer [dict keys $bottoms]] {
    lappend rows [lmap entry [lsort -integer -index 0 [dict get $bottoms $bottom]] {lindex $entry 1}]
}
set row_sizes [lmap row $rows {llength $row}]
set two_rows  [expr {$row_sizes eq {5 5}}]
report $two_rows "memories in two rows of five (rows of $row_sizes from the south)"
set south_row [lindex $rows 0]
set north_row [lindex $rows end]

# ------------------------------------------------------------
# Parts of the outline
# ------------------------------------------------------------

set master    [[lindex $srams 0] getMaster]
set macro_w   [microns [$master getWidth]]
set macro_h   [microns [$master getHeight]]
set tolerance [dict get $limits part_tolerance]

set planned_width  [expr {$::env(REVC_COLUMN_UM) + 5 * $macro_w + 4 * $::env(REVC_GAP_UM) + $::env(REVC_EAST_STRIP_UM)}]
set planned_height [expr {$::env(REVC_SOUTH_STRIP_UM) + 2 * $macro_h + $::env(REVC_CHANNEL_UM) + $::env(REVC_NORTH_STRIP_UM)}]
report [expr {abs($width - $planned_width) <= $tolerance}] \
    [format "die width %.2f um, planned parts sum to %.2f" $width $planned_width]
report [expr {abs($height - $planned_height) <= $tolerance}] \
    [format "die height %.2f um, planned parts sum to %.2f" $height $planned_height]

if {$two_rows} {
    set measured [dict create]
    set sums [dict create across {} up {}]

    # Across each row
    foreach row $rows {
        set boxes [lmap inst $row {$inst getBBox}]
        set parts [list [list "west column" [expr {[[lindex $boxes 0] xMin] - [$die xMin]}]]]
        foreach box $boxes next [lrange $boxes 1 end] {
            lappend parts [list "memory width" [$box dx]]
            if {$next ne ""} {
                lappend parts [list gap [expr {[$next xMin] - [$box xMax]}]]
            }
        }
        lappend parts [list "east strip" [expr {[$die xMax] - [[lindex $boxes end] xMax]}]]
        set sum 0
        foreach part $parts {
            lassign $part name value
            dict lappend measured $name [microns $value]
            incr sum $value
        }
        dict lappend sums across [microns $sum]
    }

    # Up each column
    foreach south $south_row north $north_row {
        set low  [$south getBBox]
        set high [$north getBBox]
        set parts [list \
            [list "south strip"   [expr {[$low yMin] - [$die yMin]}]] \
            [list "memory height" [$low dy]] \
            [list channel         [expr {[$high yMin] - [$low yMax]}]] \
            [list "memory height" [$high dy]] \
            [list "north strip"   [expr {[$die yMax] - [$high yMax]}]]]
        set sum 0
        foreach part $parts {
            lassign $part name value
            dict lappend measured $name [microns $value]
            incr sum $value
        }
        dict lappend sums up [microns $sum]
    }

    foreach {part planned} [list \
            "west column"   $::env(REVC_COLUMN_UM) \
            "memory width"  $macro_w \
            gap             $::env(REVC_GAP_UM) \
            "east strip"    $::env(REVC_EAST_STRIP_UM) \
            "south strip"   $::env(REVC_SOUTH_STRIP_UM) \
            "memory height" $macro_h \
            channel         $::env(REVC_CHANNEL_UM) \
            "north strip"   $::env(REVC_NORTH_STRIP_UM)] {
        set values [dict get $measured $part]
        set worst 0.0
        foreach value $values {
            set worst [expr {max($worst, abs($value - $planned))}]
        }
        report [expr {$worst <= $tolerance}] [format "%s %.2f to %.2f um over %d, planned %.2f" \
            $part [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] $planned]
    }

    foreach {direction total name} [list across $width "die width" up $height "die height"] {
        set values [dict get $sums $direction]
        set worst 0.0
        foreach value $values {
            set worst [expr {max($worst, abs($value - $total))}]
        }
        report [expr {$worst <= $tolerance}] [format "parts %s sum to %.2f to %.2f um over %d, %s %.2f" \
            $direction [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] $name $total]
    }
} else {
    report 0 "parts of the outline measured (memories not in two rows of five)"
}

# ------------------------------------------------------------
# Utilization
# ------------------------------------------------------------

set core_area   [um2 [expr {double([$core dx]) * [$core dy]}]]
set macro_area  0.0
set cell_area   0.0
set tap_area    0.0
set filler_area 0.0
foreach inst [$block getInsts] {
    set cell_master [$inst getMaster]
    set area [um2 [expr {double([$cell_master getWidth]) * [$cell_master getHeight]}]]
    if {[$cell_master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$cell_master getType] eq "CORE_SPACER" || [string match "${::cell_prefix}decap_*" [$cell_master getName]]} {
        # Filler and decap cells of a routed layout fill the free rows
        set filler_area [expr {$filler_area + $area}]
    } elseif {[$cell_master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "utilization: core %.0f um2, macros %.0f, placed cells %.0f, taps %.0f, filler and decap %.0f" \
    $core_area $macro_area $cell_area $tap_area $filler_area]
puts [format "utilization: placed %.3f, cells and macros over the core" \
    [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]

# Counted as revision A's 45 %, from the synthesized cell area
set synth_area ""
if {![info exists ::env(SYNTH_COUNTS)]} {
    report 0 "synthesis counts named in SYNTH_COUNTS"
} elseif {![file exists $::env(SYNTH_COUNTS)]} {
    report 0 "synthesis counts $::env(SYNTH_COUNTS) present"
} else {
    set counts [open $::env(SYNTH_COUNTS)]
    set text [read $counts]
    close $counts
    if {![regexp -line {^cell_area_um2\s+([0-9.]+)\s*$} $text -> synth_area]} {
        report 0 "cell_area_um2 in $::env(SYNTH_COUNTS)"
    }
}
if {$synth_area ne ""} {
    set utilization [expr {($synth_area + $tap_area + $macro_area) / $core_area}]
    report [expr {$utilization >= [dict get $limits utilization]}] \
        [format "utilization %.3f, synthesized cells %.0f + taps %.0f + macros %.0f over the core, at least %.2f" \
            $utilization $synth_area $tap_area $macro_area [dict get $limits utilization]]
}

# ------------------------------------------------------------
# Pins by interface
# ------------------------------------------------------------

# Die edges that a port's pins touch
proc pin_edges {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    set edges {}
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    return $edges
}

# Stretches along an edge in database units
set third [expr {[$die dy] / 3}]
set stretches [dict create \
    clock_gap    {} \
    middle_third [list [expr {[$die yMin] + $third}] [expr {[$die yMax] - $third}]] \
    lower_third  [list [$die yMin] [expr {[$die yMin] + $third}]] \
    upper_half   [list [expr {[$die yMin] + [$die dy] / 2}] [$die yMax]]]
if {[llength $north_row] >= 3} {
    dict set stretches clock_gap [list [[[lindex $north_row 1] getBBox] xMax] [[[lindex $north_row 2] getBBox] xMin]]
}

# Pattern, edge, and where along it
set pin_rules {
    {clk       north  clock_gap}
    {rst_n     north  clock_gap}
    {smp_*     east   middle_third}
    {evt_*     west   lower_third}
    {reg_*     west   upper_half}
    {scan_*    west   upper_half}
}

foreach rule $pin_rules {
    lassign $rule pattern edge stretch
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        if {[$bterm getBPins] eq {} || [dict get $stretches $stretch] eq {}} {
            lappend misplaced [$bterm getName]
            continue
        }
        set box [$bterm getBBox]
        lassign [dict get $stretches $stretch] low high
        if {$edge in {north south}} {
            set inside [expr {[$box xMin] >= $low && [$box xMax] <= $high}]
        } else {
            set inside [expr {[$box yMin] >= $low && [$box yMax] <= $high}]
        }
        if {[pin_edges $bterm] ne [list $edge] || !$inside} {
            lappend misplaced [$bterm getName]
        }
    }
    report [expr {$count > 0 && $misplaced eq {}}] \
        "$count pins $pattern on the $edge edge ($stretch); misplaced: [lrange $misplaced 0 5]"
}

# Unassigned ports and layers
set top_layer [$tech findLayer [dict get $limits top_layer]]
set unruled {}
set high_pins {}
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
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
report [expr {$unruled eq {}}] "every port belongs to an interface ([lrange $unruled 0 5])"
report [expr {$high_pins eq {}}] "no signal pin above [dict get $limits top_layer] ([lrange [lsort -unique $high_pins] 0 5])"

# Event bus order and pitch
set event_names [list evt_ready evt_valid]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend event_names "evt_data\[$bit\]"
}
set event_ports 0
foreach bterm [$block getBTerms] {
    if {[string match evt_* [$bterm getName]]} {
        incr event_ports
    }
}
set heights {}
foreach name $event_names {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getBPins] ne {}} {
        set box [$bterm getBBox]
        lappend heights [list [expr {[$box yMin] + [$box yMax]}] $name]
    }
}
set order [lmap entry [lsort -integer -index 0 $heights] {lindex $entry 1}]
set first_wrong ""
foreach want $event_names got $order {
    if {$want ne $got} {
        set first_wrong ", $got where $want belongs"
        break
    }
}
report [expr {$event_ports == [llength $event_names] && $order eq $event_names}] \
    "$event_ports event pins, [llength $order] of [llength $event_names] placed in order from the south$first_wrong"

set steps {}
set centres [lsort -integer [lmap entry $heights {lindex $entry 0}]]
foreach low $centres high [lrange $centres 1 end] {
    if {$high ne ""} {
        lappend steps [microns [expr {($high - $low) / 2.0}]]
    }
}
if {$steps eq {}} {
    report 0 "event pins on one pitch (fewer than two placed)"
} else {
    set pitch_low  [tcl::mathfunc::min {*}$steps]
    set pitch_high [tcl::mathfunc::max {*}$steps]
    report [expr {$pitch_high - $pitch_low < 1e-6}] \
        [format "event pins on one pitch, %.2f to %.2f um apart" $pitch_low $pitch_high]
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

# Previous-turn banks at the east ends
set prev_odd  [find_sram u_prev_odd]
set prev_even [find_sram u_prev_even]
report [expr {$prev_odd eq [lindex $north_row end]}] "[$prev_odd getName] at the east end of the north row"
report [expr {$prev_even eq [lindex $south_row end]}] "[$prev_even getName] at the east end of the south row"

# Data port to the channel, clk0 to the clk pin's gap
set centres {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
}
set channel_y [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]

set clock_pin [$block findBTerm clk]
set clock_x ""
if {$clock_pin ne "NULL" && [$clock_pin getBPins] ne {}} {
    set clock_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
}
report [expr {$clock_x ne ""}] "clk pin placed"

foreach wrapper {u_row0 u_row1 u_row2 u_row3 u_row4 u_row5 u_noise0 u_noise1 u_prev_even u_prev_odd} {
    set inst [find_sram $wrapper]
    set box  [$inst getBBox]
    set port [expr {[string match u_prev_* $wrapper] ? 1 : 0}]
    set toward [expr {([$box yMin] + [$box yMax]) / 2 < $channel_y ? "N" : "S"}]
    set side [instance_pin_side $inst "dout${port}\[0\]"]
    report [expr {$side eq $toward}] \
        "[$inst getName] [$inst getOrient]: port $port faces $side, channel to the $toward"
    if {$clock_x ne ""} {
        set toward [expr {([$box xMin] + [$box xMax]) / 2 < $clock_x ? "E" : "W"}]
        set side [instance_pin_side $inst clk0]
        report [expr {$side eq $toward}] \
            "[$inst getName] [$inst getOrient]: clk0 faces $side, clk pin's gap to the $toward"
    }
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
report [expr {$closest ne "" && [microns $closest] >= [dict get $limits macro_spacing]}] \
    [format "closest macros %.2f um apart, at least %.1f" [microns $closest] [dict get $limits macro_spacing]]

# Soft blockages over each gap of a row
foreach row $rows {
    foreach west $row east [lrange $row 1 end] {
        if {$east eq ""} {
            continue
        }
        set wb [$west getBBox]
        set eb [$east getBBox]
        set gap_low  [expr {max([$wb yMin], [$eb yMin])}]
        set gap_high [expr {min([$wb yMax], [$eb yMax])}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= [$wb xMax] && [$box xMax] >= [$eb xMin]
                && [$box yMin] <= $gap_low && [$box yMax] >= $gap_high} {
                set covered 1
            }
        }
        report $covered [format "soft blockage over the gap between %s and %s, %.2f to %.2f um" \
            [$west getName] [$east getName] [microns [$wb xMax]] [microns [$eb xMin]]]
    }
}

# An edge with a connected or tied pin needs rows for its wires; any
# other edge is flush with the core or leaves rows tall enough for taps.
proc used_sides {inst} {
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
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
    set core [[ord::get_db_block] getCoreArea]
    set box  [$inst getBBox]
    switch $side {
        W { return [expr {[$box xMin] - [$core xMin]}] }
        S { return [expr {[$box yMin] - [$core yMin]}] }
        N { return [expr {[$core yMax] - [$box yMax]}] }
        E { return [expr {[$core xMax] - [$box xMax]}] }
    }
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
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

    set halo [$inst getHalo]
    set sizes [expr {$halo eq "NULL" ? "none" : [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {microns $value}]}]
    set want [lmap value [list $halo_x $halo_y $halo_x $halo_y] {microns [dbu $value]}]
    report [expr {$sizes eq $want}] "[$inst getName] halo $sizes, MACRO_PLACE_HALO $halo_x $halo_y"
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
set spread ""
if {[llength $data_lengths] == 7} {
    set spread [expr {[tcl::mathfunc::max {*}$data_lengths] - [tcl::mathfunc::min {*}$data_lengths]}]
}
report [expr {$spread ne "" && $spread <= 1}] "clk chains balanced: $data_lengths"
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
set signal_high {}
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
                lappend signal_high [$net getName]
            }
            if {$supply && [$layer getName] ni $grid_layers} {
                lappend grid_layers [$layer getName]
            }
        }
    }
}
report [expr {$signal_high eq {}}] "no signal wiring above [dict get $limits top_layer]"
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

# Checks of a later level on this floorplan
if {[info exists ::env(FLOW_CHECK_EXTRA)] && $::env(FLOW_CHECK_EXTRA) ne ""} {
    source $::env(FLOW_CHECK_EXTRA)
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
