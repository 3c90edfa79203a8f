# ------------------------------------------------------------
# notch_clear.tcl : cells out of the notch after global placement
# ------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Global placement treats the notch blockage as density only, and the
# buffers that timing repair adds late can stay there. Each goes to the
# nearer inner edge of the L; legalization later puts it on a row.
set block [ord::get_db_block]
lassign [core_notch_corner] notch_x notch_y

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y} {
        continue
    }
    set west  [expr {[$box xMax] - $notch_x}]
    set south [expr {[$box yMax] - $notch_y}]
    if {$west < $south} {
        $inst setLocation [expr {$notch_x - [$box dx]}] [$box yMin]
    } else {
        $inst setLocation [$box xMin] [expr {$notch_y - [$box dy]}]
    }
    incr moved
}
puts "notch: moved $moved cells out"
