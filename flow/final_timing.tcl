# ==========================================================================
# final_timing.tcl  Figures on the extracted final layout
# ==========================================================================
# Sourced as POST_FINAL_REPORT_TCL. The stock report reads the SPEF once;
# it is read here for each corner.
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}
set report_stage 6_final
source [file join [file dirname [info script]] stage_report.tcl]
