# ==========================================================================
# ir_sources.tcl  Supply feed points on the M9 straps
# ==========================================================================
# Usage: openroad -exit -no_splash scripts/ir_sources.tcl
# Environment: IR_SOURCES_ODB (database with the grid), IR_SOURCES_OUT
# (file written with the [power] sources lines).
#
# Each rail is fed on a 50 um grid that stands for the controller's bumps.
# The columns of the two rails alternate 25 um apart and are centred on
# the die as one pattern, so both rails get the same number of points.
# Each point moves to the centre line of the nearest M9 strap of its rail.

set pitch  50.0
set parity {VDD 0 VSS 1}

read_db $::env(IR_SOURCES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {[$die dx] / double($dbu)}]
set die_y [expr {[$die dy] / double($dbu)}]

# Rows, centred on the die
set rows [expr {int(floor($die_y / $pitch)) + 1}]
set row0 [expr {($die_y - ($rows - 1) * $pitch) / 2.0}]

# Columns of both rails, 25 um apart and centred
set columns [expr {int(floor($die_x / ($pitch / 2))) + 1}]
set column0 [expr {($die_x - ($columns - 1) * $pitch / 2) / 2.0}]

set lines {}
foreach {name first} $parity {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 60 "ir_sources: no net $name"
    }

    # M9 straps of the rail
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {[llength $straps] == 0} {
        utl::error FLW 61 "ir_sources: $name has no M9 strap"
    }

    # Every second column is this rail's
    set points {}
    for {set column $first} {$column < $columns} {incr column 2} {
        set x [expr {$column0 + $column * $pitch / 2}]
        set best {}
        foreach strap $straps {
            if {$best eq "" || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} {
                set best $strap
            }
        }
        lassign $best strap_x strap_bottom strap_top
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {$row0 + $row * $pitch}]
            if {$y < $strap_bottom || $y > $strap_top} {
                continue
            }
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
    }
    lappend lines "sources.$name = \[[join $points {, }]\]"
    puts "ir_sources: $name fed at [llength $points] points"
}

set out [open $::env(IR_SOURCES_OUT) w]
puts $out [join $lines "\n"]
close $out
