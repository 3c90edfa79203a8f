# ------------------------------------------------------------
# antenna_repair.tcl : diodes on global routes, with margin
# ------------------------------------------------------------

# The margin covers the memory inputs, whose gate area is a stand-in
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
