# ==========================================================================
# views_sdc.tcl  Functional constraints for the hand-off timing models
# ==========================================================================
# Sourced with views_sdc set to the functional SDC: functional mode, clocks
# as built, no port drive or load.

unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::env(PORT_LOADS_FREE) 1
set ::clock_tree_built 1
source $views_sdc
unset ::env(PORT_LOADS_FREE)

set_propagated_clock [all_clocks]
