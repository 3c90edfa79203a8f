# ------------------------------------------------------------
# write_abstract.tcl : abstract LEF and timing netlist
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_DB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

# Rectangles that tile the die's outline, in um: slabs between the
# outline's heights, each cut where a vertical edge crosses it
proc outline_rectangles {} {
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set edges {}
    set heights {}
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $point x0 y0
        lassign $next x1 y1
        lappend heights $y0
        if {$x0 == $x1} {
            lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
        }
    }
    set heights [lsort -integer -unique $heights]
    set rectangles {}
    foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings {}
        foreach edge $edges {
            lassign $edge x low high
            if {$low < $middle && $middle < $high} {
                lappend crossings $x
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend rectangles [lmap value [list $left $bottom $right $top] { microns $value }]
        }
    }
    return $rectangles
}

# The abstract obstructs each layer over the die's bounding box, notch
# included, where the capture block sits and the notch pins are reached.
# Each obstruction is cut back to the outline.
proc clip_obstructions {lef} {
    set outline [outline_rectangles]
    set file [open $lef]
    set lines [split [read $file] "\n"]
    close $file
    set out {}
    set inside 0
    set clipped 0
    foreach line $lines {
        set trimmed [string trim $line]
        if {$trimmed eq "OBS"} {
            set inside 1
        } elseif {$inside && $trimmed eq "END"} {
            set inside 0
        }
        if {!$inside || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> margin x0 y0 x1 y1]} {
            lappend out $line
            continue
        }
        incr clipped
        foreach rectangle $outline {
            lassign $rectangle left bottom right top
            set cut [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] \
                          [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
            lassign $cut a b c d
            if {$a < $c && $b < $d} {
                lappend out [format "%sRECT  %s %s %s %s ;" $margin {*}$cut]
            }
        }
    }
    set file [open $lef w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "abstract: $clipped obstructions cut to [llength $outline] outline rectangles"
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
clip_obstructions $::env(VIEW_LEF)

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

# Fill and tap cells have no timing view, and a timer would take each
# for a black box
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[get_lib_cells -quiet $master] eq ""} {
        lappend physical $master
    }
}
puts "netlist: left out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
