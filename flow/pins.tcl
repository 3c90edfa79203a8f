# ------------------------------------------------------------
# pins.tcl : ports by interface along the edges of the L
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Pins on vertical edges use a horizontal layer and the other way round
set ::pin_layer [dict create \
    south            met2 \
    notch_horizontal met2 \
    west             met3 \
    notch_vertical   met3]
set ::pin_size [dict create \
    met2 {0.14 0.49} \
    met3 {0.80 0.30}]
set ::pin_pitch [dict create \
    met2 2.76 \
    met3 2.72]

# ------------------------------------------------------------
# Port lists and placement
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

# Places ports one pitch apart along an edge, from a distance in um
# measured from the edge's start: the south edge runs east from the
# die's corner, the west edge runs south from the die's top, and the
# notch edges run away from the inner corner. Each shape lies wholly
# inside the die.
#
# The router takes the notch for an obstruction, so a pin that touches
# an inner edge is a short it cannot mend. Pins there stand off by the
# layer's spacing to wide metal.
proc place_run {edge start names} {
    set die [[ord::get_db_block] getDieArea]
    lassign [die_notch_corner] notch_x notch_y
    set layer [dict get $::pin_layer $edge]
    lassign [dict get $::pin_size $layer] size_x size_y
    set pitch [dict get $::pin_pitch $layer]
    set inset_x [dbu [expr {$size_x / 2}]]
    set inset_y [dbu [expr {$size_y / 2}]]
    set standoff [notch_standoff $layer]

    set distance $start
    foreach port $names {
        set along [dbu $distance]
        switch $edge {
            south {
                set x [snap_to_track $layer x [expr {[$die xMin] + $along}]]
                set y [expr {[$die yMin] + $inset_y}]
            }
            west {
                set x [expr {[$die xMin] + $inset_x}]
                set y [snap_to_track $layer y [expr {[$die yMax] - $along}]]
            }
            notch_vertical {
                set x [expr {$notch_x - $standoff - $inset_x}]
                set y [snap_to_track $layer y [expr {$notch_y + $along}]]
            }
            notch_horizontal {
                set x [snap_to_track $layer x [expr {$notch_x + $along}]]
                set y [expr {$notch_y - $standoff - $inset_y}]
            }
        }
        place_pin -pin_name $port -layer $layer \
            -location [list [microns $x] [microns $y]] -pin_size [list $size_x $size_y]
        set distance [expr {$distance + $pitch}]
    }
    return $distance
}

# ------------------------------------------------------------
# Notch corner: clock, reset and sample stream
# ------------------------------------------------------------

# The clock tree is rooted here, next to the resampler and the
# previous-turn banks
set next [place_run notch_vertical 10.0 [ports clk rst_n]]
place_run notch_vertical [expr {$next + 10.0}] [ports smp_valid smp_sot smp_sof]
place_run notch_horizontal 10.0 [ports smp_data]

# ------------------------------------------------------------
# South edge, west half: event bus
# ------------------------------------------------------------

# Revision B moves this run, in the same order, to the lower third of
# the west edge, which is kept free of pins for it
place_run south 40.0 [ports evt_ready evt_valid evt_data]

# ------------------------------------------------------------
# Upper west edge: register port and scan
# ------------------------------------------------------------

set next [place_run west 40.0 [ports reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata]]
place_run west [expr {$next + 20.0}] [ports scan_mode scan_en scan_in scan_out]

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
