# ==========================================================================
# views_sdc.tcl  Constraints for the hand-off timing models
# ==========================================================================
# Sourced with views_sdc set to the functional SDC: functional mode, clocks
# as built, no port drive or load.
#
# scan_en is then released from the functional mode's case analysis, so
# that the models carry its setup and hold arcs to the scan flip-flops'
# SE pins and the clock gates' test enables. The arcs are the block's own
# delays and do not depend on the period: a top times them in its shift
# mode and holds scan_en at 0 in its functional mode, as sign-off does.

unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::env(PORT_LOADS_FREE) 1
set ::clock_tree_built 1
source $views_sdc
unset ::env(PORT_LOADS_FREE)
unset_case_analysis [get_ports scan_en]

set_propagated_clock [all_clocks]
