# ------------------------------------------------------------
# outline.tcl : L-shaped die and core from the cell area
# ------------------------------------------------------------

if {[llength $argv] != 3} {
    puts stderr "usage: outline.tcl CELL_AREA_UM2 MACRO_LEF MACRO_COUNT"
    exit 1
}
lassign $argv cell_area macro_lef macro_count

set utilization   0.45
set aspect        1.5
set notch_width   0.35
set notch_height  0.45
set site_width    0.46
set row_height    2.72
set tap_width     0.46
set tap_pitch     28.0
set margin_x      [expr {22 * $site_width}]
set margin_y      [expr {4 * $row_height}]

# ------------------------------------------------------------
# Macro area from the LEF
# ------------------------------------------------------------

set lef [open $macro_lef]
set text [read $lef]
close $lef
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> macro_w macro_h]} {
    puts stderr "outline.tcl: no SIZE in $macro_lef"
    exit 1
}
set macro_area [expr {$macro_count * $macro_w * $macro_h}]

# ------------------------------------------------------------
# Core box and notch
# ------------------------------------------------------------

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Taps count too: one tap_width in every tap_pitch of each row outside
# the macros
set tap_share [expr {$tap_width / $tap_pitch}]
set l_area   [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set box_area [expr {$l_area / (1.0 - $notch_width * $notch_height)}]
set core_w   [snap [expr {sqrt($box_area * $aspect)}] $site_width]
set core_h   [snap [expr {$box_area / $core_w}] $row_height]
set notch_w  [snap [expr {$notch_width * $core_w}] $site_width]
set notch_h  [snap [expr {$notch_height * $core_h}] $row_height]

# ------------------------------------------------------------
# Polygons, counter-clockwise from the origin
# ------------------------------------------------------------

set die_w  [expr {$core_w + 2 * $margin_x}]
set die_h  [expr {$core_h + 2 * $margin_y}]
set die_xn [expr {$die_w - $notch_w}]
set die_yn [expr {$die_h - $notch_h}]

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_w}]
set core_uy [expr {$margin_y + $core_h}]
set core_xn [expr {$die_xn - $margin_x}]
set core_yn [expr {$die_yn - $margin_y}]

set die  [list 0 0  $die_w 0  $die_w $die_yn  $die_xn $die_yn  $die_xn $die_h  0 $die_h]
set core [list $core_lx $core_ly  $core_ux $core_ly  $core_ux $core_yn \
              $core_xn $core_yn  $core_xn $core_uy  $core_lx $core_uy]

set out {}
foreach value [concat $die $core] {
    lappend out [format %.2f $value]
}
puts [join $out " "]
