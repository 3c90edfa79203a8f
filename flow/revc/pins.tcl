# ------------------------------------------------------------
# pins.tcl : revision C ports by interface along the edges
# ------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

# Pins on vertical edges use a horizontal layer and the other way round
set ::pin_layer [dict create north met2 east met3 west met3]
set ::pin_size  [dict create met2 {0.14 0.49} met3 {0.80 0.30}]
set ::pin_pitch [dict create met2 2.76 met3 2.72]

# ------------------------------------------------------------
# Port lists
# ------------------------------------------------------------

# Bits of a port in ascending index order, or the scalar port itself
proc port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            return [list $name]
        }
        if {[string match "${base}\\\[*\\\]" $name]} {
            regexp {\[([0-9]+)\]$} $name -> index
            lappend bits [list $index $name]
        }
    }
    if {$bits eq {}} {
        error "no port $base"
    }
    set ordered {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
    return $ordered
}

proc ports {args} {
    set names {}
    foreach base $args {
        lappend names {*}[port_bits $base]
    }
    return $names
}

proc snap_to_track {layer axis value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    return [expr {$origin + round(($value - $origin) / double($step)) * $step}]
}

# ------------------------------------------------------------
# Placement along an edge
# ------------------------------------------------------------

# Ports one pitch apart from a point in um: eastwards along the north
# edge, northwards along the east and west edges
proc place_run {edge start names} {
    set die [[ord::get_db_block] getDieArea]
    set layer [dict get $::pin_layer $edge]
    lassign [dict get $::pin_size $layer] size_x size_y
    set pitch [dict get $::pin_pitch $layer]
    set inset_x [dbu [expr {$size_x / 2}]]
    set inset_y [dbu [expr {$size_y / 2}]]

    set distance $start
    foreach port $names {
        set along [dbu $distance]
        switch $edge {
            north {
                set x [snap_to_track $layer x [expr {[$die xMin] + $along}]]
                set y [expr {[$die yMax] - $inset_y}]
            }
            east {
                set x [expr {[$die xMax] - $inset_x}]
                set y [snap_to_track $layer y [expr {[$die yMin] + $along}]]
            }
            west {
                set x [expr {[$die xMin] + $inset_x}]
                set y [snap_to_track $layer y [expr {[$die yMin] + $along}]]
            }
        }
        place_pin -pin_name $port -layer $layer \
            -location [list [microns $x] [microns $y]] -pin_size [list $size_x $size_y]
        set distance [expr {$distance + $pitch}]
    }
    return $distance
}

set die      [[ord::get_db_block] getDieArea]
set die_h    [microns [$die dy]]
set sample   [lindex [sram_instances] 0]
set macro_w  [microns [[$sample getMaster] getWidth]]

# ------------------------------------------------------------
# North edge: clock and reset over the middle gap
# ------------------------------------------------------------

# The gap between the second and third memory of the north row, with
# the clock tree's root at its mouth on the channel
set clock_x [expr {$::env(REVC_COLUMN_UM) + 2 * $macro_w + 1.5 * $::env(REVC_GAP_UM)}]
place_run north [expr {$clock_x - 1.38}] [ports clk rst_n]

# ------------------------------------------------------------
# East edge, middle third: sample stream
# ------------------------------------------------------------

set samples [ports smp_valid smp_sot smp_sof smp_data]
place_run east [expr {$die_h / 2 - [llength $samples] * 2.72 / 2}] $samples

# ------------------------------------------------------------
# West edge, lower third: event bus in revision B's order
# ------------------------------------------------------------

# evt_ready lowest, then evt_valid and evt_data from bit 0 northwards
place_run west 150.0 [ports evt_ready evt_valid evt_data]

# ------------------------------------------------------------
# West edge, upper half: register port and scan
# ------------------------------------------------------------

set register_port [ports reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata]
set scan [ports scan_mode scan_en scan_in scan_out]
set top [expr {$die_h - 40.0 - ([llength $register_port] + [llength $scan]) * 2.72 - 20.0}]
set next [place_run west $top [lreverse $scan]]
place_run west [expr {$next + 20.0}] [lreverse $register_port]

# ------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getBPins] eq {} || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {$unplaced ne {}} {
    error "ports without a place: $unplaced"
}
