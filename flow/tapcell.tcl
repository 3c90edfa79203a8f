# ------------------------------------------------------------
# tapcell.tcl : well taps by the kit's 15 um rule
# ------------------------------------------------------------

# Each cell must lie within 15 um of a tap along both of its wells: taps
# every 28 um in a row, shifted by 14 um in the next, leave at most 14.
# Rows are cut back from the macros by their halo.
tapcell \
    -distance       14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x   [lindex $::env(MACRO_PLACE_HALO) 0] \
    -halo_width_y   [lindex $::env(MACRO_PLACE_HALO) 1]
