# ------------------------------------------------------------
# config_100mhz.mk : layout flow settings of the 100 MHz grade
# ------------------------------------------------------------

# Revision A's floorplan, grid, pins, scan and spare plan, with the
# grade's netlist and constraints passed in by make
include $(dir $(DESIGN_CONFIG))config.mk

# The outline above is revision A's, sized from revision A's synthesized
# cell area. The floorplan check holds the placed cell area to the
# grade's own synthesis at 10 ns (build/grade/synth/counts.txt).
export CELL_AREA_UM2                 = 311709
