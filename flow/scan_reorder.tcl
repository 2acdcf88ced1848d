# ==========================================================================
# scan_reorder.tcl  Scan chains reordered by clock gate and leaf
# ==========================================================================
# Sourced by cts_repair.tcl once the memories hang on the register tree and
# the constraints are read. The chains were stitched by location before the
# tree existed, so most links joined flops on different leaf nets, often of
# different clock gates, and hold repair buffered them. Each chain keeps its
# flops, its scan input and its scan output, and is stitched again gate by
# gate and, under each gate, leaf by leaf, both visited along the chain's
# snake from west to east.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set column [expr {10.0 * $dbu}]

source [file join [file dirname [info script]] scan_common.tcl]

proc is_inverter {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs that a net reaches, past buffers and
# inverters, each with the cells on its way
proc chain_ends {net} {
    set ends  {}
    set stack [list [list $net {}]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net cells
        set stack [lrange $stack 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ends [list port $bterm $cells]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [regexp {^SDFH} [[$inst getMaster] getName]]} {
                lappend ends [list flop $inst $cells]
            } elseif {$pin eq "A" && ([is_buffer $inst] || [is_inverter $inst])} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend stack [list $output [concat $cells [list $inst]]]
                }
            }
        }
    }
    return $ends
}

# Driver pin of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc flop_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock branch root of a leaf net: the clock gate that drives it through
# clock buffers, or main for the ungated tree from the clock port
proc clock_gate {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            utl::error FLW 55 "scan_reorder: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return main
}

# Group names in snake order: 10 um columns by the centre of each group's
# flops, then by that centre north or south as the column number alternates
proc snake {groups west column} {
    set keyed {}
    dict for {name members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [flop_center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set slot [expr {int(($x - $west) / $column)}]
        lappend keyed [list $slot [expr {$slot % 2 ? -$y : $y}] $name]
    }
    return [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $key 2}]
}

# ==========================================================================
# Chains as stitched
# ==========================================================================
set traced {}
set link_cells {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {[[$block findBTerm "scan_in\[$chain\]"] getNet] eq "NULL"} {
        utl::error FLW 50 "scan_reorder: scan_in\[$chain\] has no net"
    }
    set scan_source [chain_source $block "scan_in\[$chain\]"]

    set order {}
    set inverters 0
    set net $scan_source
    while {1} {
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
            utl::error FLW 51 "scan_reorder: chain $chain reaches [llength $ends] scan inputs or outputs after flop [llength $order]"
        }
        lassign [lindex $ends 0] kind end cells
        foreach cell $cells {
            incr inverters [is_inverter $cell]
            lappend link_cells $cell
        }
        if {$kind eq "port"} {
            if {[$end getName] ne "scan_out\[$chain\]"} {
                utl::error FLW 51 "scan_reorder: chain $chain ends at [$end getName]"
            }
            break
        }
        if {[llength $order] > [llength [$block getInsts]]} {
            utl::error FLW 51 "scan_reorder: chain $chain does not end"
        }
        lappend order $end
        set net [[$end findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 51 "scan_reorder: chain $chain is open at [$end getName]"
        }
    }

    # The links are stitched again without cells, so an odd count of
    # inverters would flip the parity that the shift bench reads.
    if {$inverters % 2} {
        utl::error FLW 52 "scan_reorder: chain $chain has $inverters inverters on its links"
    }

    # Sink: the scan output's port buffer
    set port_driver [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$port_driver eq "NULL" || ![is_buffer [$port_driver getInst]]} {
        utl::error FLW 51 "scan_reorder: scan_out\[$chain\] has no port buffer"
    }
    set sink [[$port_driver getInst] findITerm A]
    lappend traced [list $chain $scan_source $sink $order]
}

set lengths [lmap entry $traced {llength [lindex $entry 3]}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 53 "scan_reorder: chains as stitched are $lengths flops long"
}

# ==========================================================================
# New order, gate by gate and leaf by leaf
# ==========================================================================
# Gates, and the leaves under each gate, follow the chain's snake. Inside a
# leaf the chain goes to the nearest flop not yet stitched, starting from
# the last one.
set west [[$block getCoreArea] xMin]
set stitched {}
foreach entry $traced {
    lassign $entry chain scan_source sink order

    set gates [dict create]
    foreach inst $order {
        dict lappend gates [clock_gate [[$inst findITerm CLK] getNet]] $inst
    }

    lassign [flop_center [lindex $order 0]] at_x at_y
    if {[net_driver $scan_source] ne "NULL"} {
        lassign [lrange [[net_driver $scan_source] getAvgXY] 1 2] at_x at_y
    }
    set new_order {}
    set leaf_count 0
    foreach gate [snake $gates $west $column] {
        set leaves [dict create]
        foreach inst [dict get $gates $gate] {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        incr leaf_count [dict size $leaves]
        foreach leaf [snake $leaves $west $column] {
            set left {}
            foreach inst [dict get $leaves $leaf] {
                lappend left [concat [list $inst] [flop_center $inst]]
            }
            while {[llength $left] > 0} {
                set best 0
                set best_span -1
                for {set i 0} {$i < [llength $left]} {incr i} {
                    lassign [lindex $left $i] inst x y
                    set span [expr {abs($x - $at_x) + abs($y - $at_y)}]
                    if {$best_span < 0 || $span < $best_span} {
                        set best $i
                        set best_span $span
                    }
                }
                lassign [lindex $left $best] inst at_x at_y
                lappend new_order $inst
                set left [lreplace $left $best $best]
            }
        }
    }
    lappend stitched [list $chain $scan_source $sink $new_order $leaf_count [dict size $gates]]
}

# ==========================================================================
# Stitch
# ==========================================================================
# Only scan inputs and the scan output's buffer change nets. The QN nets
# keep their functional loads.
foreach entry $stitched {
    lassign $entry chain scan_source sink order
    set net $scan_source
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $sink disconnect
    $sink connect $net
}

# ==========================================================================
# Link cells left without loads
# ==========================================================================
# Buffers that placement repair put on the old links now drive nothing, as
# may the buffers feeding them. Repeat until none is left.
set link_cells [lsort -unique $link_cells]
set removed 0
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach cell $link_cells {
        set output [[$cell findITerm Y] getNet]
        set loaded 0
        if {$output ne "NULL"} {
            set loaded [expr {[llength [$output getBTerms]] > 0}]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    set loaded 1
                }
            }
        }
        if {$loaded} {
            lappend kept $cell
            continue
        }
        odb::dbInst_destroy $cell
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
        incr removed
        set changed 1
    }
    set link_cells $kept
}

# ==========================================================================
# Chains as reordered
# ==========================================================================
set new_lengths {}
foreach entry $stitched {
    lassign $entry chain scan_source sink order leaves gates
    set net $scan_source
    set count 0
    set same_leaf 0
    set cross_gate 0
    set length 0
    set previous NULL
    while {1} {
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
            utl::error FLW 54 "scan_reorder: reordered chain $chain reaches [llength $ends] ends after flop $count"
        }
        lassign [lindex $ends 0] kind end cells
        if {$kind eq "port"} {
            break
        }
        if {$end ne [lindex $order $count]} {
            utl::error FLW 54 "scan_reorder: reordered chain $chain has [$end getName] at flop $count"
        }
        if {$previous ne "NULL"} {
            lassign [lrange [[$previous findITerm QN] getAvgXY] 1 2] x0 y0
            lassign [lrange [[$end findITerm SI] getAvgXY] 1 2] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set previous_leaf [[$previous findITerm CLK] getNet]
            set leaf [[$end findITerm CLK] getNet]
            if {$previous_leaf eq $leaf} {
                incr same_leaf
            }
            if {[clock_gate $previous_leaf] ne [clock_gate $leaf]} {
                incr cross_gate
            }
        }
        set previous $end
        incr count
        set net [[$end findITerm QN] getNet]
    }
    if {$count != [llength $order]} {
        utl::error FLW 54 "scan_reorder: reordered chain $chain has $count of [llength $order] flops"
    }
    lappend new_lengths $count
    puts [format "scan_reorder: chain %d, %d flops on %d leaves of %d branches, %d of %d links within a leaf, %d across a gate, links %.1f um" \
        $chain $count $leaves $gates $same_leaf [expr {$count - 1}] $cross_gate [expr {double($length) / $dbu}]]
}
if {[tcl::mathfunc::max {*}$new_lengths] - [tcl::mathfunc::min {*}$new_lengths] > 1 || $new_lengths ne $lengths} {
    utl::error FLW 53 "scan_reorder: chains are $new_lengths flops long, were $lengths"
}
puts "scan_reorder: $removed link cells removed"

estimate_parasitics -placement
