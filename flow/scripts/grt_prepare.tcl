source $::env(FLOW_SCRIPTS)/clock_util.tcl

# HOLD CELLS
# The stage repairs hold after global routing and applies DONT_USE_CELLS first.
clock_util::free_delay_cells

# LAYER ADJUSTMENT
# The platform reserves a quarter of every layer from the floorplan on. Global routing takes
# ROUTING_LAYER_ADJUSTMENT instead.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

