# ==========================================================================
# outline.tcl  Die and core from the synthesized cell and macro area
# ==========================================================================
# Sourced as PRE_FLOORPLAN_TCL, before ORFS initializes the floorplan from
# DIE_AREA and CORE_AREA.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set target [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the target utilization, east-west width = aspect x height.
# Height in pairs of rows and width in sites, so both rails close the rows.
set site_width  0.054
set row_pair    0.54
set core_area   [expr {($cell_area + $macro_area) / $target}]
set core_height [expr {$row_pair * round(sqrt($core_area / $aspect) / $row_pair)}]
set core_width  [expr {$site_width * round($aspect * $core_height / $site_width)}]

# Margins keep the die at the same aspect. The south margin of 2.16 um is
# 8 rows and 45 M4 tracks, so that macros on the row grid also have their
# pins on M4 tracks.
set margin_y 2.16
set margin_x 2.70
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height]
