# ==========================================================================
# grt_report.tcl  Figures after global routing and its repair
# ==========================================================================
# Sourced as POST_GLOBAL_ROUTE_TCL, on global-route parasitics.
set report_stage 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]
