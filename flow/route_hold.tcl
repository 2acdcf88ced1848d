# ==========================================================================
# route_hold.tcl  Hold repair of data and memory pins after global route
# ==========================================================================
# Sourced as POST_GLOBAL_ROUTE_TCL, after the stage's own repair at the
# scan inputs' margin.

# Data and memory pins
# Extraction reads these endpoints up to 10 ps worse than the global
# routes do, against under 2 ps for the scan inputs, so they get a
# margin of their own. The scan inputs' hold checks are disabled for
# this pass only.
set scan_cells [get_lib_cells -quiet */SDFH*]
if {[llength $scan_cells] == 0} {
    utl::error FLW 50 "route_hold: no scan flop cell SDFH* in the libraries"
}
set_disable_timing -from CLK -to SI $scan_cells
global_route -start_incremental
repair_timing -hold -hold_margin $::env(DATA_HOLD_SLACK_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
unset_disable_timing -from CLK -to SI $scan_cells
estimate_parasitics -global_routing

source [file join [file dirname [info script]] grt_report.tcl]
