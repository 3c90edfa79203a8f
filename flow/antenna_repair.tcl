# ------------------------------------------------------------
# antenna_repair.tcl : diodes on global routes, with margin
# ------------------------------------------------------------

if {[info exists ::env(CLOCK_MEMORY_GATES)] && $::env(CLOCK_MEMORY_GATES)} {
    source [file join [file dirname [info script]] memory_pad_trim.tcl]
}

# The margin covers the memory inputs, whose gate area is a stand-in
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
