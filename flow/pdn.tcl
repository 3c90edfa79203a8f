# ------------------------------------------------------------
# pdn.tcl : followpin rails, met4 and met5 straps, SRAM hookup
# ------------------------------------------------------------

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^VPWR$}  -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$}  -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------

# met5 carries the grid only; its straps are the partition's supply pins.
# met4 is also the top signal layer, so its straps run at twice the
# platform's pitch.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe  -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core -layer met4 -width 1.60 -pitch 54.28 -offset 27.14
add_pdn_stripe  -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------

# The memory rings run on met4 at the left and right edges; the met5
# straps that cross them are joined to them by vias.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8} \
    -halo [concat $::env(MACRO_PLACE_HALO) $::env(MACRO_PLACE_HALO)] \
    -grid_over_boundary

add_pdn_connect -grid sram -layers {met4 met5}
