# ==========================================================================
# broken_chain.tcl  Placed database with one scan input cut
# ==========================================================================
# Bad input of scripts/scan_shift.sh, which must fail on it.
# Usage: openroad -exit -no_splash tests/cases/broken_chain.tcl
# Environment: SCAN_SOURCE (database to break, default 3_place.odb).

set source build/flow/results/asap7/abelia_fim/base/3_place.odb
if {[info exists ::env(SCAN_SOURCE)]} {
    set source $::env(SCAN_SOURCE)
}
set out build/tests
file mkdir $out

read_db $source
set block [ord::get_db_block]

# Scan flop nearest the core centre, which sits mid-chain
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest ""
set best -1
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $inst
    }
}
if {$nearest eq ""} {
    utl::error FLW 40 "broken_chain: no scan flop in $source"
}

# Cut its scan input and leave it open
set si  [$nearest findITerm SI]
set net [$si getNet]
if {$net eq "NULL"} {
    utl::error FLW 41 "broken_chain: [$nearest getName] SI is already open"
}
$si disconnect
puts "broken_chain: [$nearest getName] SI cut from [$net getName]"

write_db $out/broken_chain.odb
