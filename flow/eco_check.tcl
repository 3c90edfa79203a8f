# ------------------------------------------------------------
# eco_check.tcl : revision B pins and macros against revision A
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set bus_width 66

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

proc pin_record {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

proc macro_record {inst} {
    lassign [$inst getLocation] x y
    return [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}

# ------------------------------------------------------------
# Pins and macros of revision A
# ------------------------------------------------------------

if {[info exists ::env(FLOW_DUMP)]} {
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        dict set pins [$bterm getName] [pin_record $bterm]
    }
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            dict set macros [$inst getName] [macro_record $inst]
        }
    }
    set file [open $::env(FLOW_DUMP) w]
    puts $file [dict create die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] pins $pins macros $macros]
    close $file
    puts "eco_check: [dict size $pins] pins and [dict size $macros] macros of [file tail $::env(FLOW_DB)] written"
    exit 0
}

# Name of the database the ECO starts from, in the report
set base [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "revision A"}]

set file [open $::env(FLOW_REFERENCE) r]
set reference [read $file]
close $file

set ::failures 0
proc report {ok what} {
    if {$ok} {
        puts "ok    $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

report [expr {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq [dict get $reference die]}] \
    "die area as in $base"

# ------------------------------------------------------------
# West edge of revision A: layer, size and pitch
# ------------------------------------------------------------

set west {}
dict for {name shapes} [dict get $reference pins] {
    if {[llength $shapes] == 1} {
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        if {$x0 == [$die xMin] && ![string match evt_* $name]} {
            lappend west [list [expr {($y0 + $y1) / 2}] $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        }
    }
}
set west [lsort -integer -index 0 $west]
set steps {}
for {set i 1} {$i < [llength $west]} {incr i} {
    lappend steps [expr {[lindex $west $i 0] - [lindex $west [expr {$i - 1}] 0]}]
}
set west_pitch  [tcl::mathfunc::min {*}$steps]
set west_layer  [lsort -unique [lmap pin $west {lindex $pin 1}]]
set west_size   [lsort -unique [lmap pin $west {list [lindex $pin 2] [lindex $pin 3]}]]
puts [format "$base west edge: %d pins, layer %s, size %s, pitch %.2f um" \
    [llength $west] $west_layer $west_size [microns $west_pitch]]
report [expr {[llength $west_layer] == 1 && [llength $west_size] == 1}] "one layer and size on the west edge"

# ------------------------------------------------------------
# Event pins
# ------------------------------------------------------------

set order {evt_ready evt_valid}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend order "evt_data\[$bit\]"
}

# Lower third of the west edge
set ceiling [expr {[$die yMin] + [$die dy] / 3}]
set ceiling_um [format %.2f [microns [expr {[$die dy] / 3}]]]
set grid    [$block findTrackGrid [[ord::get_db_tech] findLayer $west_layer]]
set tracks  [$grid getGridY]
set track_origin [lindex $tracks 0]
set track_step   [expr {[lindex $tracks 1] - $track_origin}]

set centres {}
set misses [dict create edge {} ceiling {} layer {} size {} track {} shape {}]
foreach name $order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        dict lappend misses shape $name
        continue
    }
    set shapes [pin_record $bterm]
    if {[llength $shapes] != 1} {
        dict lappend misses shape $name
        continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    lappend centres $y
    if {$x0 != [$die xMin]} {
        dict lappend misses edge $name
    }
    if {$y1 > $ceiling} {
        dict lappend misses ceiling $name
    }
    if {$layer ne $west_layer} {
        dict lappend misses layer $name
    }
    if {[list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] ne [lindex $west_size 0]} {
        dict lappend misses size $name
    }
    if {($y - $track_origin) % $track_step != 0} {
        dict lappend misses track $name
    }
}

report [expr {[llength $centres] == $bus_width && [dict get $misses shape] eq {}}] \
    "$bus_width event pins, one shape each (missing or split: [dict get $misses shape])"
report [expr {[dict get $misses edge] eq {}}] "event pins on the west edge (off it: [dict get $misses edge])"
report [expr {[dict get $misses ceiling] eq {}}] \
    "event pins below $ceiling_um um from the die's bottom edge (above: [dict get $misses ceiling])"
report [expr {[dict get $misses layer] eq {}}] "event pins on $west_layer (other: [dict get $misses layer])"
report [expr {[dict get $misses size] eq {}}] "event pins of the west edge's size (other: [dict get $misses size])"
report [expr {[dict get $misses track] eq {}}] "event pins on $west_layer tracks (off: [dict get $misses track])"

# Bus order, evt_ready lowest
set out_of_step {}
for {set i 1} {$i < [llength $centres]} {incr i} {
    if {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]] != $west_pitch} {
        lappend out_of_step [lindex $order $i]
    }
}
report [expr {[llength $centres] == $bus_width && $out_of_step eq {}}] \
    [format "event pins in bus order, evt_ready lowest, %.2f um apart (out of step: %s)" \
        [microns $west_pitch] $out_of_step]
if {[llength $centres] == $bus_width} {
    puts [format "event run: evt_ready at %.2f um, evt_data\[63\] at %.2f um above the die's bottom edge" \
        [microns [expr {[lindex $centres 0] - [$die yMin]}]] [microns [expr {[lindex $centres end] - [$die yMin]}]]]
}

# ------------------------------------------------------------
# Every other pin and the macros as in revision A
# ------------------------------------------------------------

set moved {}
set others 0
dict for {name shapes} [dict get $reference pins] {
    if {$name in $order} {
        continue
    }
    incr others
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [pin_record $bterm] ne $shapes} {
        lappend moved $name
    }
}
foreach bterm [$block getBTerms] {
    if {![dict exists [dict get $reference pins] [$bterm getName]]} {
        lappend moved [$bterm getName]
    }
}
report [expr {$moved eq {}}] "$others other pins as in $base (changed: $moved)"

set changed {}
set macros [dict get $reference macros]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $macros $name] || [dict get $macros $name] ne [macro_record $inst]} {
        lappend changed $name
    }
    dict unset macros $name
}
lappend changed {*}[dict keys $macros]
report [expr {$changed eq {}}] "[dict size [dict get $reference macros]] macros as in $base (changed: $changed)"

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

if {$::failures > 0} {
    puts "eco_check: $::failures failed"
    exit 1
}
puts "eco_check: all passed"
exit 0
