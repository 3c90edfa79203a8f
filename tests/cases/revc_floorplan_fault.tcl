# ------------------------------------------------------------
# revc_floorplan_fault.tcl : three revision C floorplan faults on a scratch database
# ------------------------------------------------------------

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Event pin out of order, one pitch past the last data bit
set last  [[$block findBTerm "evt_data\[63\]"] getBBox]
set below [[$block findBTerm "evt_data\[62\]"] getBBox]
set pitch [expr {[$last yMin] - [$below yMin]}]
place_pin -pin_name "evt_data\[10\]" -layer met3 \
    -location [list [expr {([$last xMin] + [$last xMax]) / 2.0 / $units}] \
                    [expr {(([$last yMin] + [$last yMax]) / 2.0 + $pitch) / $units}]] \
    -pin_size [list [expr {double([$last dx]) / $units}] [expr {double([$last dy]) / $units}]]

# Memory turned in place; a FIRM instance refuses a new orientation
set memory [$block findInst u_row1.u_macro]
set corner [$memory getBBox]
set x [$corner xMin]
set y [$corner yMin]
$memory setPlacementStatus PLACED
$memory setOrient R0
$memory setLocation $x $y
$memory setPlacementStatus FIRM

# Die 20 um narrower
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] - 20 * $units}] [$die yMax]]

write_db $::env(FAULT_DB)
