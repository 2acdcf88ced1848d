# ==========================================================================
# filler.tcl  Filler and decap cells ahead of detailed routing
# ==========================================================================
# Sourced as PRE_DETAIL_ROUTE_TCL. The decap cells carry M1 obstructions,
# so they go in before detailed routing and the router sees them. The
# filler step after routing then finds every row full.
filler_placement $::env(FILL_CELLS)
check_placement
