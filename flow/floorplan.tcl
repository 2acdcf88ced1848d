# ==========================================================================
# floorplan.tcl  Memory columns and port placement, west to east
# ==========================================================================
# Sourced as MACRO_PLACEMENT_TCL. Every macro is found by its master and
# placed FIRM (fixed), so the macro placer has nothing left to do.

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core_west  [um [$core xMin]]
set core_south [um [$core yMin]]
set core_width  [expr {[um [$core xMax]] - $core_west}]
set core_height [expr {[um [$core yMax]] - $core_south}]

# ==========================================================================
# Macros by role
# ==========================================================================
# Columns west to east, each a stack listed south to north
set columns {S F0 F1 P0 P1}
foreach column $columns {
    set stack($column) {}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {(fingerprint|payload|summary)_ram} $name -> role]} {
        utl::error FLW 10 "floorplan: no role in the macro name $name"
    }
    set numbers [regexp -all -inline {[0-9]+} $name]
    if {[llength $numbers] != 1} {
        utl::error FLW 11 "floorplan: $name must hold exactly one index"
    }
    set index [lindex $numbers 0]
    switch -- $role {
        fingerprint { set column [expr {$index < 2 ? "F0" : "F1"}] }
        payload     { set column [expr {$index < 2 ? "P0" : "P1"}] }
        summary     { set column [expr {$index < 3 ? "S" : "F0"}] }
    }
    # The fourth summary macro goes on top of column F0
    if {$role eq "summary" && $column eq "F0"} {
        set key [expr {100 + $index}]
    } else {
        set key $index
    }
    lappend stack($column) [list $key $inst]
}

# Pins face the channel of their logic. The kit macro has its pins on the
# west edge, so MY mirrors them east.
array set orient {S MY F0 MY F1 R0 P0 MY P1 R0}

# ==========================================================================
# Column positions
# ==========================================================================
set macro_width  [um [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set macro_height [um [[[ord::get_db] findMaster fakeram_256x64] getHeight]]

# Share of the free width before each column, west to east. F1 and P0 stand
# back to back, and the rest is east logic.
array set share {S 0.24 F0 0.14 F1 0.26 P0 0.00 P1 0.20}
set free_width [expr {$core_width - 5 * $macro_width}]

# Placement grid: sites of 0.054 um in x. In y, steps of 2.16 um from the
# core edge are on the row grid (8 rows) and on the M4 track grid (45
# tracks), which holds the macro pins on track in R0 and MY.
set site  0.054
set y_step 2.16
set pitch [expr {$y_step * ceil($macro_height / $y_step)}]

# A column that would leave less than this above and below it is placed
# flush with the south core edge, because short rows beside a macro get no
# taps.
set min_strip 14.0

set x $core_west
foreach column $columns {
    set x [expr {$x + $share($column) * $free_width}]
    set x [expr {$core_west + $site * round(($x - $core_west) / $site)}]

    set count  [llength $stack($column)]
    set height [expr {($count - 1) * $pitch + $macro_height}]
    set strip  [expr {($core_height - $height) / 2}]
    if {$strip < $min_strip} {
        set y $core_south
    } else {
        set y [expr {$core_south + $y_step * floor($strip / $y_step)}]
    }

    foreach entry [lsort -integer -index 0 $stack($column)] {
        set inst [lindex $entry 1]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient($column) -exact
        $inst setPlacementStatus FIRM
        puts [format "floorplan: column %-2s %-40s %-2s at (%.3f, %.3f)" \
            $column [$inst getName] $orient($column) $x $y]
        set y [expr {$y + $pitch}]
    }
    set x [expr {$x + $macro_width}]
}
