# ==========================================================================
# supply_connect.tcl  Supply pins of cells added by repair
# ==========================================================================
# Sourced as PRE_DETAIL_PLACE_TCL. Timing repair in placement adds buffers
# whose VDD and VSS pins are on no net until the flow's final report, so
# they are joined here, before the placed database is written.

global_connect
