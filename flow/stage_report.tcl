# ==========================================================================
# stage_report.tcl  Timing, clock and cell figures of one stage
# ==========================================================================
# Sourced by the stage hooks with report_stage set. Writes the figures to
# the log and to REPORTS_DIR/<stage>_figures.rpt, and the worst paths to
# REPORTS_DIR/<stage>_paths.rpt.

set block  [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) ${report_stage}_figures.rpt]
set paths  [file join $::env(REPORTS_DIR) ${report_stage}_paths.rpt]
set lines  {}

# Slack by corner, in ps
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# Cells by threshold voltage, physical-only cells aside
set cells 0
set slvt  0
set area  0.0
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
lappend lines [format "cells    %d, SLVT %d (%.1f%%), cell area %.1f um2, utilization %.1f%% with macros" \
    $cells $slvt [expr {100.0 * $slvt / $cells}] $area [expr {100.0 * ($area + $macro_area) / $core_area}]]

set out [open $report w]
foreach line $lines {
    puts "$report_stage: $line"
    puts $out $line
}
close $out

# Clock skew and latency
report_clock_skew -setup -scenes slow -digits 1 >> $report
report_clock_skew -hold  -scenes fast -digits 1 >> $report
report_clock_latency -scenes slow -digits 1 >> $report
report_clock_latency -scenes fast -digits 1 >> $report

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $paths
report_checks -path_delay min -scenes slow -group_path_count 1 -digits 1 >> $paths
report_checks -path_delay max -scenes fast -group_path_count 1 -digits 1 >> $paths
