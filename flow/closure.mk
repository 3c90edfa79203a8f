# ------------------------------------------------------------
# closure.mk : clock tree, repair, routing and GDS settings
# ------------------------------------------------------------

# ------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------

export PRE_RESIZE_TCL                = $(FLOW_SCRIPTS)/place_hooks.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_SCRIPTS)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/register_reach.tcl

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# The hook builds the trunk to tap groups and hands their nets to the
# builder, which grows only the trees below them
export PRE_CTS_TCL                   = $(FLOW_SCRIPTS)/clock_trunk.tcl
export CTS_ARGS                      = -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
                                       -max_skew 0.10

# Timing is repaired in the hook, once the SDC has been read again
# against the built tree; SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(FLOW_SCRIPTS)/post_cts.tcl
export FUNCTIONAL_SDC               := $(SDC_FILE)
export HOLD_SLACK_MARGIN             = 0.15

# ------------------------------------------------------------
# Global route
# ------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/antenna_repair.tcl

# The hook repairs antennas with a ratio margin in place of this pass
export SKIP_ANTENNA_REPAIR           = 1

# ------------------------------------------------------------
# Final report
# ------------------------------------------------------------

# No metal fill in the partition: met5 carries the grid only, and the
# density of each layer is judged over the whole die, where the top
# level fills round its partitions
export USE_FILL                      = 0
export PWR_NETS_VOLTAGES             = VPWR 1.8
export GND_NETS_VOLTAGES             = VGND 0.0
