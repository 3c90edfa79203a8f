# ------------------------------------------------------------
# macros.tcl : revision C memory rows, halos and keep-outs
# ------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

set block [ord::get_db_block]

set column       $::env(REVC_COLUMN_UM)
set gap          $::env(REVC_GAP_UM)
set south_strip  $::env(REVC_SOUTH_STRIP_UM)
set channel      $::env(REVC_CHANNEL_UM)
set ::halo       $::env(MACRO_PLACE_HALO)

set sample       [lindex [sram_instances] 0]
set macro_w      [microns [[$sample getMaster] getWidth]]
set macro_h      [microns [[$sample getMaster] getHeight]]
set step_x       [expr {$macro_w + $gap}]

# The clk pin stands over the gap between the second and third memory
# of the north row, the gap nearest the middle
set ::clock_x    [expr {$column + 2 * $macro_w + 1.5 * $gap}]

# ------------------------------------------------------------
# Orientation
# ------------------------------------------------------------

# Of the orientations that turn the data port to the channel, the one
# whose clk0 pin faces the clk pin's gap
proc orient_for {inst data_pin data_side x} {
    set master [$inst getMaster]
    set centre [expr {$x + [microns [$master getWidth]] / 2.0}]
    set clock_side [expr {$centre < $::clock_x ? "E" : "W"}]
    foreach orient {R0 MX MY R180} {
        if {[oriented_side [master_pin_side $master $data_pin] $orient] eq $data_side
            && [oriented_side [master_pin_side $master clk0] $orient] eq $clock_side} {
            return $orient
        }
    }
    error "no orientation puts $data_pin of [$inst getName] on side $data_side"
}

proc place_sram {wrapper x y data_pin data_side} {
    set inst [find_sram $wrapper]
    $inst setOrient [orient_for $inst $data_pin $data_side $x]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lassign $::halo halo_x halo_y
    odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
    puts [format "macro %-12s %-5s at %9.2f %9.2f" $wrapper [$inst getOrient] $x $y]
}

# ------------------------------------------------------------
# Two rows of five
# ------------------------------------------------------------

# Row buffers and noise state face the channel with port 0. The
# previous-turn banks stand at the east end, read port to the channel
# and write port to the edge strip.
set south_y $south_strip
set north_y [expr {$south_strip + $macro_h + $channel}]

set index 0
foreach north {u_row3 u_row4 u_row5 u_noise1 u_prev_odd} south {u_row0 u_row1 u_row2 u_noise0 u_prev_even} {
    set x [expr {$column + $index * $step_x}]
    set data_pin [expr {[string match u_prev_* $north] ? "dout1\[0\]" : "dout0\[0\]"}]
    place_sram $north $x $north_y $data_pin S
    place_sram $south $x $south_y $data_pin N
    incr index
}

# ------------------------------------------------------------
# Gaps between neighbouring macros
# ------------------------------------------------------------

# Soft blockages keep global placement out of the gaps, whose mouths
# otherwise overflow in global routing; buffers may still go there.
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
