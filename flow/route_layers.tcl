# ------------------------------------------------------------
# route_layers.tcl : layers and capacity for global routing
# ------------------------------------------------------------

source [file join [file dirname [info script]] tie_padding.tcl]

# met5 carries the grid only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  met3-$::env(MAX_ROUTING_LAYER)

# Capacity held back on the lower layers, where cell pins crowd the
# tracks; set here so that the placer's estimate keeps the stock values.
# The kernels in the channel need more of met1 and met3 across it than
# the 0.60 and 0.20 that a logic-only block routes with.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.10
