# ------------------------------------------------------------
# place_hooks.tcl : entry of repair after global placement
# ------------------------------------------------------------

source [file join [file dirname [info script]] region_release.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
