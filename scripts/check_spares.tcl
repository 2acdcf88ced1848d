# ==========================================================================
# check_spares.tcl  Spare cell clusters of a placed or final database
# ==========================================================================
# Usage: openroad -exit -no_splash scripts/check_spares.tcl
# Environment: SPARES_ODB (database), SPARES_DISTANCE_MAX (largest distance
# in um from a standard-cell site to the nearest cluster), SPARES_REPORT
# (optional: the cluster table, one line a cluster), SPARES_CHANGES
# (optional: a change file of eco/, whose spare pins are taken as used).
#
# Checks each cluster of flow/spares.tcl: the cells by type, every gate
# input on a tie of its cluster, every gate output open, every cell placed
# fixed on a row, dont_touch on the gates and ties, and the flip-flop with
# D on the low tie, SI and QN on a scan chain, SE on scan_en and CLK on an
# ungated branch of the clock tree. A pin that the change file names must
# be on the net that it gives instead. Then the largest distance from a
# site of any row to the nearest cluster's centre.

set odb          $::env(SPARES_ODB)
set distance_max $::env(SPARES_DISTANCE_MAX)
set report       [expr {[info exists ::env(SPARES_REPORT)] ? $::env(SPARES_REPORT) : ""}]
set changes      [expr {[info exists ::env(SPARES_CHANGES)] ? $::env(SPARES_CHANGES) : ""}]

set misses 0
proc miss {message} {
    global misses
    incr misses
    if {$misses <= 40} {
        puts "check_spares: FAIL $message"
    }
}

if {![file isfile $odb]} {
    puts "check_spares: FAIL $odb is missing"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Spare pins that the change file uses, with their nets
source [file join [file dirname [info script]] .. flow change_file.tcl]
set used [dict create]
if {$changes ne ""} {
    if {[catch {read_changes $changes} lines]} {
        puts "check_spares: FAIL $lines"
        exit 1
    }
    foreach entry $lines {
        lassign $entry number kind inst pin net
        if {$kind ne "move"} {
            dict set used $inst/$pin $net
        }
    }
    if {[dict size $used] == 0} {
        puts "check_spares: FAIL [file tail $changes] uses no spare pin"
        exit 1
    }
}
set used_seen [dict create]

# Cells of a cluster, as flow/spares.tcl makes them
set expected {
    tielo TIELOx1_ASAP7_75t_L
    inv0  INVx2_ASAP7_75t_SL
    inv1  INVx2_ASAP7_75t_SL
    buf0  BUFx4_ASAP7_75t_SL
    nand0 NAND2x1_ASAP7_75t_SL
    nand1 NAND2x1_ASAP7_75t_SL
    nor0  NOR2x1_ASAP7_75t_SL
    nor1  NOR2x1_ASAP7_75t_SL
    aoi0  AOI22x1_ASAP7_75t_SL
    oai0  OAI22x1_ASAP7_75t_SL
    xor0  XOR2x1_ASAP7_75t_SL
    tiehi TIEHIx1_ASAP7_75t_L
    flop0 SDFHx1_ASAP7_75t_L
}

# Instances by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> index cell]} {
        dict set clusters $index $cell $inst
    }
}
if {[dict size $clusters] == 0} {
    puts "check_spares: FAIL no spare cells in $odb"
    exit 1
}

# Pins that a net reaches through buffers and inverters: INSTANCE/PIN or
# port names
proc reached {net} {
    set found {}
    set stack [list $net]
    set seen [dict create]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
                lappend stack [[$inst findITerm Y] getNet]
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# Driver of a net traced back through buffers and inverters, with the
# cells on the way: {kind name cells}
proc source_of {net} {
    set cells {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $cells]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none "" $cells]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend cells $master
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $cells]
    }
    return [list none "" $cells]
}

# ==========================================================================
# Clusters
# ==========================================================================
set counts [dict create]
set centres {}
set table {}
dict for {index cells} $clusters {
    set prefix "spare_$index"
    foreach {cell master_name} $expected {
        if {![dict exists $cells $cell]} {
            miss "$prefix has no $cell ($master_name)"
            continue
        }
        set inst [dict get $cells $cell]
        set master [[$inst getMaster] getName]
        dict incr counts $master
        if {$master ne $master_name} {
            miss "${prefix}_$cell is a $master, not a $master_name"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            miss "${prefix}_$cell is [$inst getPlacementStatus], not fixed"
        }
        if {$cell ne "flop0" && ![$inst isDoNotTouch]} {
            miss "${prefix}_$cell has no dont_touch"
        }
    }
    foreach cell [dict keys $cells] {
        if {$cell ni [dict keys $expected]} {
            miss "${prefix}_$cell is no cell of a cluster"
        }
    }
    if {![dict exists $cells tielo] || ![dict exists $cells tiehi] || ![dict exists $cells flop0]} {
        continue
    }
    set ties [dict create]
    foreach {tie cell pin} {lo tielo L hi tiehi H} {
        set net [[[dict get $cells $cell] findITerm $pin] getNet]
        dict set ties $tie $net
        if {$net eq "NULL"} {
            miss "${prefix}_$cell drives nothing"
        }
    }

    # Gates: inputs on a tie of the cluster, outputs open
    set box ""
    dict for {cell inst} $cells {
        set ibox [$inst getBBox]
        if {$box eq ""} {
            set box [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$ibox xMin])}] [expr {min($y0, [$ibox yMin])}] \
                         [expr {max($x1, [$ibox xMax])}] [expr {max($y1, [$ibox yMax])}]]
        }
        if {$cell in {tielo tiehi flop0}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin "${prefix}_$cell/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[dict exists $used $pin]} {
                dict set used_seen $pin 1
                set name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                if {$name ne [dict get $used $pin]} {
                    miss "$pin is on $name, not on [dict get $used $pin] as the change file says"
                }
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    miss "$pin is open"
                } elseif {$net ne [dict get $ties lo] && $net ne [dict get $ties hi]} {
                    miss "$pin is on [$net getName], not on a tie of its cluster"
                }
            } elseif {$net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$loads > 0} {
                    miss "$pin drives [$net getName] with $loads loads"
                }
            }
        }
    }

    # Flip-flop: D low, SI and QN on a chain, SE on scan_en, CLK on the tree
    set flop [dict get $cells flop0]
    set name "${prefix}_flop0"
    set net [[$flop findITerm D] getNet]
    if {[dict exists $used $name/D]} {
        dict set used_seen $name/D 1
        if {$net eq "NULL" || [$net getName] ne [dict get $used $name/D]} {
            miss "$name/D is not on [dict get $used $name/D] as the change file says"
        }
    } elseif {$net ne [dict get $ties lo]} {
        miss "$name/D is not on the low tie of its cluster"
    }
    lassign [source_of [[$flop findITerm SI] getNet]] kind from
    if {!($kind eq "port" && [string match scan_in* $from]) &&
        !($kind eq "pin" && [regexp {/QN$} $from] && [string match SDFH* [[[$block findInst [file dirname $from]] getMaster] getName]])} {
        miss "$name/SI is driven by '$from', not by a scan input or a scan flop"
    }
    set next {}
    foreach item [reached [[$flop findITerm QN] getNet]] {
        if {[string match scan_out* $item] || [regexp {/SI$} $item]} {
            lappend next $item
        }
    }
    if {[llength $next] != 1} {
        miss "$name/QN reaches [llength $next] scan inputs or outputs ($next), not one"
    }
    lassign [source_of [[$flop findITerm SE] getNet]] kind from
    if {$kind ne "port" || $from ne "scan_en"} {
        miss "$name/SE is driven by '$from', not by scan_en"
    }
    lassign [source_of [[$flop findITerm CLK] getNet]] kind from cells
    if {$kind ne "port" || $from ne "clk"} {
        miss "$name/CLK is driven by '$from', not by the clock tree from clk"
    } elseif {[llength [lsearch -all -regexp $cells {^(ICG|INV)}]] > 0} {
        miss "$name/CLK is behind [join $cells {, }], not on an ungated branch"
    }

    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    lappend centres [list $cx $cy]
    lappend table [list $index [format %.2f [um $cx]] [format %.2f [um $cy]] [[[$flop findITerm CLK] getNet] getName]]
}

# Flavours: gates in SLVT, the flip-flop and the ties in LVT (by name)
set cells_total 0
dict for {master count} $counts {
    if {![string match TIE* $master]} {
        incr cells_total $count
    }
}

# ==========================================================================
# Distance from every row site to the nearest cluster
# ==========================================================================
# Row sites are sampled every 0.5 um and at both ends of each row.
set step [expr {round(0.5 * $dbu)}]
set worst 0.0
set worst_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set xs {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        lappend xs $x
    }
    lappend xs [$box xMax]
    foreach x $xs {
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set d [expr {hypot($x - $cx, $y - $cy)}]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [list $x $y]
        }
    }
}
set worst_um [um $worst]
if {$worst_um > $distance_max} {
    miss [format "the row site at (%.2f, %.2f) um is %.2f um from the nearest cluster, limit %s um" \
        [um [lindex $worst_at 0]] [um [lindex $worst_at 1]] $worst_um $distance_max]
}

# Every used pin is a spare's
foreach pin [dict keys $used] {
    if {![dict exists $used_seen $pin]} {
        miss "$pin of the change file is no gate pin or flip-flop D of a cluster"
    }
}

# ==========================================================================
# Summary
# ==========================================================================
puts "check_spares: [dict size $clusters] clusters, $cells_total spare cells and [expr {[dict get $counts TIELOx1_ASAP7_75t_L] + [dict get $counts TIEHIx1_ASAP7_75t_L]}] ties"
foreach master [lsort [dict keys $counts]] {
    puts [format "check_spares:   %5d %s" [dict get $counts $master] $master]
}
if {[dict size $used] > 0} {
    set taken [dict create]
    foreach pin [dict keys $used] {
        regexp {^spare_([0-9]+)_([a-z0-9]+)/} $pin -> index cell
        dict set taken $index $cell 1
    }
    set cells_used 0
    foreach index [lsort -integer [dict keys $taken]] {
        set names [lsort [dict keys [dict get $taken $index]]]
        incr cells_used [llength $names]
        puts "check_spares:   cluster $index uses [join $names {, }]"
    }
    puts "check_spares: [file tail $changes] uses $cells_used spare cells in [dict size $taken] clusters, [expr {$cells_total - $cells_used}] left"
}
puts [format "check_spares: largest distance from a row site to a cluster %.2f um at (%.2f, %.2f), limit %s um" \
    $worst_um [um [lindex $worst_at 0]] [um [lindex $worst_at 1]] $distance_max]
# Cluster table as an RST table, centres in um
if {$report ne ""} {
    set width [tcl::mathfunc::max 20 {*}[lmap entry $table {string length [lindex $entry 3]}]]
    set rule [format "%s %s %s %s" [string repeat = 7] [string repeat = 8] [string repeat = 8] [string repeat = $width]]
    set channel [open $report w]
    puts $channel ".. Generated by scripts/check_spares.tcl (make check_spares) from"
    puts $channel "   [file tail $odb]; do not edit."
    puts $channel ""
    puts $channel ".. table:: Spare clusters"
    puts $channel ""
    puts $channel "   $rule"
    puts $channel [format "   %-7s %8s %8s %s" Cluster "x um" "y um" "Flip-flop clock net"]
    puts $channel "   $rule"
    foreach entry [lsort -integer -index 0 $table] {
        lassign $entry index x y net
        puts $channel [format "   %-7s %8s %8s %s" $index $x $y $net]
    }
    puts $channel "   $rule"
    close $channel
}
if {$misses > 0} {
    puts "check_spares: $misses misses"
    exit 1
}
puts "check_spares: PASS"
exit 0
