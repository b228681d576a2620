source $::env(FLOW_SCRIPTS)/clock_util.tcl

# HOLD CELLS
# The stage repairs hold after global routing and applies DONT_USE_CELLS first.
clock_util::free_delay_cells

# LAYER ADJUSTMENT
# The platform reserves a quarter of every layer from the floorplan on. Global routing takes
# ROUTING_LAYER_ADJUSTMENT instead.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# CONGESTED PASS
# Where GLOBAL_ROUTE_ARGS allows congestion, the stage's later incremental routes must allow it
# too, and they take no arguments of their own. Only the end of an incremental route checks.
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::grt_global_route {*}$args]
  }
}
