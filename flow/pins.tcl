# ==========================================================================
# pins.tcl  Every pin where release 1.1 has it
# ==========================================================================
# Sourced as FOOTPRINT_TCL in the floorplan step. The pins come from
# flow/pins.csv, the pin placement of release 1.1's abstract, so the
# abstract's pins do not move when the netlist changes (specification,
# Faster grade). The pins are FIRM, so the pin placer that ORFS runs after
# global placement finds none to place.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set table [file join [file dirname [info script]] pins.csv]

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set placed {}
set stream [open $table]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 6} {
        utl::error FLW 2 "pins: unparsed line in $table: $line"
    }
    lassign $fields name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 3 "pins: $name of $table is no port of the block"
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
        utl::error FLW 4 "pins: no layer $layer for $name"
    }
    # The shape as in the table, to the database unit; the pin placer
    # would snap an M6 pin's width to the manufacturing grid.
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $bpin setPlacementStatus FIRM
    lappend placed $name
}
close $stream

# Every signal port has a row
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    utl::error FLW 1 "pins: [llength $missing] ports have no row in $table: [lrange $missing 0 9]"
}
puts "pins: [llength $placed] pins placed from $table"
