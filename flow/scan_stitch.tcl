# ==========================================================================
# scan_stitch.tcl  Eight scan chains by location, west to east
# ==========================================================================
# Sourced as POST_GLOBAL_PLACE_TCL; it first sources spares.tcl, which adds
# the spare cells. The scan flops, spare flip-flops included, are cut into bands of
# equal count, south to north, and chain k runs through band k from
# scan_in[k] on the west edge to scan_out[k] on the east edge. Inside a band
# the chain snakes up and down columns of 10 um. The RTL ties scan_out low,
# and the chain takes those outputs over.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set column [expr {10.0 * $dbu}]

source [file join [file dirname [info script]] scan_common.tcl]

# Spare cells first, so that their flip-flops join the chains
source [file join [file dirname [info script]] spares.tcl]

# Input pin of a scan output's path: the port buffer's input
proc chain_sink {block port} {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            return [[$iterm getInst] findITerm A]
        }
    }

    # The RTL ties the port low, so synthesis gave it no buffer. One is
    # added inside the pin, its input on the tie net until the chain takes it.
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    regsub -all {[^A-Za-z0-9]+} $port _ name
    set buffer [odb::dbInst_create $block $master "${name}buffer"]
    set pin    [[lindex [$bterm getBPins] 0] getBBox]
    set x      [expr {[[$block getCoreArea] xMax] - [$master getWidth] - 1000}]
    $buffer setLocation $x [expr {max([[$block getCoreArea] yMin], [$pin yMin] - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    $bterm disconnect
    set port_net [odb::dbNet_create $block "${name}net"]
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    return [$buffer findITerm A]
}

# Remove a tie cell that drives nothing any more
proc drop_unloaded_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# ==========================================================================
# Scan flops by location
# ==========================================================================
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < $chains} {
    utl::error FLW 30 "scan_stitch: $total scan flops for $chains chains"
}

set west [[$block getCoreArea] xMin]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains}]
    set band [lrange $flops $first [expr {$last - 1}]]
    set first $last

    # Snake through 10 um columns
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set slot [expr {int(($x - $west) / $column)}]
        set rank [expr {$slot % 2 ? -$y : $y}]
        lappend keyed [list $slot $rank $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }

    # Stitch
    set net [chain_source $block "scan_in\[$chain\]"]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
    }
    set sink [chain_sink $block "scan_out\[$chain\]"]
    set tie  [$sink getNet]
    $sink disconnect
    $sink connect $net
    drop_unloaded_tie $tie

    puts "scan_stitch: chain $chain, [llength $order] flops"
}
