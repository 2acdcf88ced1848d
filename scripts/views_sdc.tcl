# ==========================================================================
# views_sdc.tcl  Functional constraints for the hand-off timing models
# ==========================================================================
# Sourced with views_sdc set to the functional SDC. Port drive and load
# belong to the top, and OpenSTA cannot take a driving cell back once it
# is set, so both commands are skipped while the SDC is read.

unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1

rename set_driving_cell sdc_set_driving_cell
rename set_load sdc_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
source $views_sdc
rename set_driving_cell {}
rename set_load {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_load set_load

set_propagated_clock [all_clocks]
