# ==========================================================================
# pins.tcl  Port sides and scan port positions
# ==========================================================================
# Sourced by floorplan.tcl and again as PRE_IO_PLACEMENT_TCL, because the
# pin placer runs once more after global placement and keeps no constraints.
# Each scan port gets a short stretch of its edge, so that chain k can run
# through the k-th band of flops from south to north.

set block [ord::get_db_block]

# Signal ports of one edge, by name pattern
proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

set west_ports [ports_matching $block {clk rst_n req_* scan_en scan_in*}]
set east_ports [ports_matching $block {result_* flush_* scan_out*}]

set sided [llength [concat $west_ports $east_ports]]
set count [llength [ports_matching $block *]]
if {$sided != $count} {
    utl::error FLW 1 "pins: only $sided of $count ports have an edge"
}

# Scan ports in eight bands, south to north, one chain a band
set die      [$block getDieArea]
set dbu      [$block getDbUnitsPerMicron]
set die_low  [expr {double([$die yMin]) / $dbu}]
set die_high [expr {double([$die yMax]) / $dbu}]
set chains   $::env(SCAN_CHAINS)
set band     [expr {($die_high - $die_low) / $chains}]

set scan_ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set low  [format %.3f [expr {$die_low + ($chain + 0.4) * $band}]]
    set high [format %.3f [expr {$die_low + ($chain + 0.6) * $band}]]
    set_io_pin_constraint -pin_names "scan_in\[$chain\]"  -region left:$low-$high
    set_io_pin_constraint -pin_names "scan_out\[$chain\]" -region right:$low-$high
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Every other port by its edge
foreach side {west east} {
    set others($side) {}
    foreach name [set ${side}_ports] {
        if {$name ni $scan_ports} {
            lappend others($side) $name
        }
    }
}
set_io_pin_constraint -pin_names $others(west) -region left:*
set_io_pin_constraint -pin_names $others(east) -region right:*
