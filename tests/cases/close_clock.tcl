# ==========================================================================
# close_clock.tcl  Rehearsal copy with a wire beside a clock wire
# ==========================================================================
# Bad input for scripts/check_clock_spacing.tcl: net7122, rerouted by the
# rehearsal, gets an M4 wire one track from the longest M4 wire of
# clknet_0_clk_regs, at the layer's default spacing and half the rule's.
# The copy and its rerouted list are written under build/tests.

set source   build/flow/results/asap7/abelia_fim/metal_rehearsal/6_final.odb
set rerouted build/flow/objects/asap7/abelia_fim/metal_rehearsal/6_0_metal_rerouted.txt
set out      build/tests
file mkdir $out

read_db $source
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M4]
set net   [$block findNet net7122]
set clock [$block findNet clknet_0_clk_regs]
if {$net eq "NULL" || $clock eq "NULL" || [$clock getNonDefaultRule] eq "NULL"} {
    error "close_clock: no net7122, or no clknet_0_clk_regs with a rule, in $source"
}

# Longest M4 wire of the clock net
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set longest ""
$paths begin [$clock getWire]
while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
            continue
        }
        if {$longest eq "" || [$shape getDX] > [lindex $longest 2] - [lindex $longest 0]} {
            set longest [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
if {$longest eq ""} {
    error "close_clock: clknet_0_clk_regs has no M4 wire"
}

# New wire one pitch above, over the middle micron
lassign $longest x0 y0 x1 y1
set dbu    [$block getDbUnitsPerMicron]
set middle [expr {($x0 + $x1) / 2}]
set half   [expr {min($dbu / 2, ($x1 - $x0) / 2 - [$layer getWidth])}]
set y      [expr {($y0 + $y1) / 2 + [$layer getPitch]}]
set gap    [expr {$y - [$layer getWidth] / 2 - $y1}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$middle - $half}] $y
$encoder addPoint [expr {$middle + $half}] $y
$encoder end
puts [format "close_clock: net7122 on M4 from (%.3f, %.3f) to (%.3f, %.3f) um, %.3f um from clknet_0_clk_regs" \
    [expr {double($middle - $half) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($middle + $half) / $dbu}] [expr {double($y) / $dbu}] [expr {double($gap) / $dbu}]]

write_db [file join $out close_clock.odb]
file copy -force $rerouted [file join $out close_clock_rerouted.txt]
