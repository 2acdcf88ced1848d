# ==========================================================================
# rotated_macro.tcl  Placed database with one memory turned around
# ==========================================================================
# Bad input of scripts/check_floorplan.tcl, which must fail on it.
# Usage: openroad -exit -no_splash tests/cases/rotated_macro.tcl

set results build/flow/results/asap7/abelia_fim/base
set out     build/flow/tests
file mkdir $out

read_db $results/3_place.odb
set block [ord::get_db_block]

# First fingerprint macro of column F1, R0 there, mirrored on its own footprint
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *fingerprint_ram* $name] && [regexp -all -inline {[0-9]+} $name] eq "2"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        set origin [$inst getLocation]
        $inst setOrient MY
        $inst setLocation {*}$origin
        set moved [$inst getBBox]
        $inst setLocation [expr {[lindex $origin 0] + [$box xMin] - [$moved xMin]}] \
            [expr {[lindex $origin 1] + [$box yMin] - [$moved yMin]}]
        $inst setPlacementStatus FIRM
        puts "rotated_macro: $name now MY"
        break
    }
}

write_db $out/rotated_macro.odb
