# ------------------------------------------------------------
# check_floorplan.tcl : revision D placed design against its floorplan
# ------------------------------------------------------------

# Revision C's floorplan check, then revision D's memory clocks
set ::env(FLOW_CHECK_EXTRA) [file join [file dirname [file normalize [info script]]] check_memory_clocks.tcl]
source [file join [file dirname [file normalize [info script]]] .. revc check_floorplan.tcl]
