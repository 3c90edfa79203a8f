# ------------------------------------------------------------
# outline.tcl : revision C die and core from their parts
# ------------------------------------------------------------

if {[llength $argv] != 7} {
    puts stderr "usage: outline.tcl MACRO_LEF COLUMN GAP EAST_STRIP SOUTH_STRIP CHANNEL NORTH_STRIP"
    exit 1
}
lassign $argv macro_lef column gap east_strip south_strip channel north_strip

set site_width   0.46
set row_height   2.72
set track_period 6.9
set track_offset 0.8

# ------------------------------------------------------------
# Parts in um
# ------------------------------------------------------------

# West logic column, five memories with four gaps between them, and the
# east strip across; two memories, the strips and the channel up
set lef [open $macro_lef]
set text [read $lef]
close $lef
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> macro_w macro_h]} {
    puts stderr "outline.tcl: no SIZE in $macro_lef"
    exit 1
}

set die_w [expr {$column + 5 * $macro_w + 4 * $gap + $east_strip}]
set die_h [expr {$south_strip + 2 * $macro_h + $channel + $north_strip}]

# Widths in whole sites, and the memory rows' top edges 0.8 um above a
# multiple of the 6.9 um track period, as their side pins need
set south_top [expr {$south_strip + $macro_h}]
set north_top [expr {$south_top + $channel + $macro_h}]
set checks [list width $die_w $site_width 0 column $column $site_width 0 gap $gap $site_width 0 \
    "south row top" $south_top $track_period $track_offset \
    "north row top" $north_top $track_period $track_offset]
foreach {name value step offset} $checks {
    set steps [expr {($value - $offset) / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
        puts stderr "outline.tcl: $name at $value um is off its grid of $step um"
        exit 1
    }
}

# ------------------------------------------------------------
# Core
# ------------------------------------------------------------

# Margins of 22 sites and 4 rows, as in revision A; the core's height is
# a whole number of rows
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_w   [expr {$die_w - 2 * $margin_x}]
set core_h   [expr {floor(($die_h - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]

set out {}
foreach value [list 0 0 $die_w $die_h $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]] {
    lappend out [format %.2f $value]
}
puts [join $out " "]
