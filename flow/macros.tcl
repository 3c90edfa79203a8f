# ------------------------------------------------------------
# macros.tcl : SRAM placement, halos and keep-outs
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Every SRAM edge carries a used or tied pin (clk1 and the tied port 1
# of the single-port memories included), so no macro sits flush with the
# core edge: each keeps edge_gap of rows towards it. The gaps between
# columns are twice the usual 60 um because the pixel and configuration
# buses cross from the resampler into the channel there; at 60 um the gap
# between u_row3 and u_row4 overflowed in global routing.
set macro_gap       120.0
set edge_gap        40.0
set resample_band   160.0
set ::halo          $::env(MACRO_PLACE_HALO)
set ::site_width    0.46
set ::track_period  6.9
set ::track_offset  0.8

set core            [$block getCoreArea]
set core_lx         [microns [$core xMin]]
set core_ly         [microns [$core yMin]]
set core_ux         [microns [$core xMax]]
lassign [core_notch_corner] notch_x notch_y
set notch_x         [microns $notch_x]
set notch_y         [microns $notch_y]

set sample          [lindex [sram_instances] 0]
set macro_w         [microns [[$sample getMaster] getWidth]]
set ::macro_h       [microns [[$sample getMaster] getHeight]]
set step_x          [expr {$macro_w + ceil($macro_gap / $::site_width) * $::site_width}]

# ------------------------------------------------------------
# Grid and orientation
# ------------------------------------------------------------

proc snap_x {x} {
    return [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
}

# SRAM pins on the side edges route cleanly only with the top edge just
# above a multiple of the 6.9 um track period, so rows are placed by
# their top edge.
proc bottom_at_or_above {y} {
    set k [expr {ceil(($y + $::macro_h - $::track_offset) / $::track_period - 1e-6)}]
    return [expr {$k * $::track_period + $::track_offset - $::macro_h}]
}

proc bottom_with_top_below {y} {
    set k [expr {floor(($y - $::track_offset) / $::track_period + 1e-6)}]
    return [expr {$k * $::track_period + $::track_offset - $::macro_h}]
}

# Turns the macro so that a pin lands on the wanted side
proc orient_for {inst pin side} {
    foreach orient {R0 MX MY R180} {
        if {[oriented_side [master_pin_side [$inst getMaster] $pin] $orient] eq $side} {
            return $orient
        }
    }
    error "no orientation puts $pin of [$inst getName] on side $side"
}

proc place_sram {wrapper x y pin side} {
    set inst [find_sram $wrapper]
    $inst setOrient [orient_for $inst $pin $side]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lassign $::halo halo_x halo_y
    odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
    puts [format "macro %-18s %-5s at %9.2f %9.2f" $wrapper [$inst getOrient] $x $y]
}

# ------------------------------------------------------------
# Lower band: row buffers and noise state
# ------------------------------------------------------------

# Two rows of four with port 0 facing the detector channel between them
set west_x [snap_x [expr {$core_ux - $edge_gap - 4 * $macro_w - 3 * ($step_x - $macro_w)}]]
set south_y [bottom_at_or_above [expr {$core_ly + $edge_gap}]]
set north_y [bottom_with_top_below [expr {$notch_y - $edge_gap}]]

set column 0
foreach north {u_row3 u_row4 u_row5 u_noise1} south {u_row0 u_row1 u_row2 u_noise0} {
    set x [expr {$west_x + $column * $step_x}]
    place_sram $north $x $north_y {dout0[0]} S
    place_sram $south $x $south_y {dout0[0]} N
    incr column
}

# ------------------------------------------------------------
# Upper band: previous-turn banks at the notch corner
# ------------------------------------------------------------

# Read ports face south, towards the resampler between the bands
set prev_y [bottom_at_or_above [expr {$notch_y + $resample_band}]]
set odd_x  [snap_x [expr {$notch_x - $edge_gap - $macro_w}]]
set even_x [expr {$odd_x - $step_x}]
place_sram u_prev_even $even_x $prev_y {dout1[0]} S
place_sram u_prev_odd  $odd_x  $prev_y {dout1[0]} S

# ------------------------------------------------------------
# Channels between neighbouring macros
# ------------------------------------------------------------

# Soft blockages keep global placement out of the gaps between macros of
# one row, whose mouths otherwise overflow in global routing; buffers
# may still go there.
set srams [sram_instances]
foreach west $srams {
    set wb [$west getBBox]
    set east_edge ""
    foreach east $srams {
        set eb [$east getBBox]
        if {$east eq $west || [$eb xMin] <= [$wb xMax]} {
            continue
        }
        if {[$eb yMin] >= [$wb yMax] || [$eb yMax] <= [$wb yMin]} {
            continue
        }
        if {$east_edge eq "" || [$eb xMin] < $east_edge} {
            set east_edge [$eb xMin]
            set low  [expr {max([$wb yMin], [$eb yMin])}]
            set high [expr {min([$wb yMax], [$eb yMax])}]
        }
    }
    if {$east_edge ne ""} {
        set blockage [odb::dbBlockage_create $block [$wb xMax] $low $east_edge $high]
        $blockage setSoft
    }
}

# ------------------------------------------------------------
# Notch
# ------------------------------------------------------------

# The capture block sits in the notch: no cells and no wires there
set die [$block getDieArea]
lassign [die_notch_corner] die_notch_x die_notch_y
odb::dbBlockage_create $block $die_notch_x $die_notch_y [$die xMax] [$die yMax]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $die_notch_x $die_notch_y [$die xMax] [$die yMax]
    }
}
