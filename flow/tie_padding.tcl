# ------------------------------------------------------------
# tie_padding.tcl : a free site either side of tie cells
# ------------------------------------------------------------

# conb_1 abutting some cells (o21ai_0, and3_1) breaks the poly contact
# rule npc.2, so each legalization keeps one site clear on both sides.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
