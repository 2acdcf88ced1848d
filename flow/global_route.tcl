# ==========================================================================
# global_route.tcl  Layer capacity adjustments for global routing
# ==========================================================================
# Sourced as PRE_GLOBAL_ROUTE_TCL. A trial at the stock 0.25 on every layer
# routed without overflow at 29% use of M2, 30% of M3, 14% of M4 and M5,
# 20% of M6 and under 1% of M7. The low layers are held back further to
# ease pin access in detailed routing, and the upper layers take the rest.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Hold margin of the repair after global routing, in ps. Extraction read
# the worst 200 endpoints at FF 3.5 ps worse on average than the estimate,
# and 6.2 ps worse at the 5th percentile, mostly in the clock tree's global
# routes. The margin keeps 10 ps after extraction for 95% of them.
set ::env(HOLD_SLACK_MARGIN) 17
