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

# Hold margins of the repairs after global routing, in ps
# On run 1.1's databases, whose scan links mostly share a leaf net,
# extraction read the scan inputs 0.8 ps worse than the global routes on
# average and 1.7 ps worse at the 5th percentile, and the data and memory
# pins 4.9 and 10.1 ps worse. The ECO stage repairs data pins to 13 ps and
# scan inputs to 15 ps on extracted parasitics (config.mk), so the stage's
# own repair takes the scan inputs to 16 ps, and route_hold.tcl takes the
# other endpoints to 18 ps, each the ECO's margin and the mean loss.
set ::env(HOLD_SLACK_MARGIN)      16
set ::env(DATA_HOLD_SLACK_MARGIN) 18
