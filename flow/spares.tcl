# ==========================================================================
# spares.tcl  Spare cell clusters for changes on metal alone
# ==========================================================================
# Sourced by scan_stitch.tcl after global placement, ahead of the stitch
# (specification, Spare cells). Clusters sit on a grid of SPARE_PITCH um
# over the core, each on the free row sites nearest its grid point; a point
# with no row within SPARE_REACH um (over a macro or its halo) gets no
# cluster. The positions follow from the core, the rows and the taps, which
# the fixed outline and macro placement decide, so every build puts the
# clusters on the same sites.
#
# Each cluster is one row of cells: a TIELO, the gates, a TIEHI and the
# flip-flop. Every gate input is tied, so every output is constant, and the
# outputs are open. The flip-flop's D is tied low; its SI and SE join the
# chains and scan_en, and its clock pin the clock port's net, an ungated
# branch of the tree. Gates and ties are fixed and dont_touch; the
# flip-flop is fixed only, since the tree builder must reach its clock pin.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# Cells of a cluster in row order: name, master, tie of every input
set spare_cells {
    tielo TIELOx1_ASAP7_75t_L   {}
    inv0  INVx2_ASAP7_75t_SL    lo
    inv1  INVx2_ASAP7_75t_SL    lo
    buf0  BUFx4_ASAP7_75t_SL    lo
    nand0 NAND2x1_ASAP7_75t_SL  hi
    nand1 NAND2x1_ASAP7_75t_SL  hi
    nor0  NOR2x1_ASAP7_75t_SL   lo
    nor1  NOR2x1_ASAP7_75t_SL   lo
    aoi0  AOI22x1_ASAP7_75t_SL  lo
    oai0  OAI22x1_ASAP7_75t_SL  hi
    xor0  XOR2x1_ASAP7_75t_SL   lo
    tiehi TIEHIx1_ASAP7_75t_L   {}
    flop0 SDFHx1_ASAP7_75t_L    {}
}

set width 0
foreach {name master_name tie} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 60 "spares: no master $master_name"
    }
    set masters($name) $master
    incr width [$master getWidth]
}

# Clock and scan enable: the ports' own nets, which the tree builder and
# the placement stage's repair buffer
set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    utl::error FLW 61 "spares: clk or scan_en drives nothing"
}

# Fixed cells: taps, and port buffers placed by the floorplan. Hooks are
# sourced inside a procedure, so what the procedures share is global.
# They are kept by the row (their lower edge) that they stand on.
set ::spare_fixed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend ::spare_fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc overlaps_fixed {x0 y0 x1} {
    if {![dict exists $::spare_fixed $y0]} {
        return 0
    }
    foreach span [dict get $::spare_fixed $y0] {
        lassign $span xmin xmax
        if {$xmin < $x1 && $xmax > $x0} {
            return 1
        }
    }
    return 0
}

# Free place for a cluster nearest a point: row, x, distance
proc cluster_site {block width reach px py} {
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($cy - $py) > $reach || [$box dx] < $width} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        lassign [$row getOrigin] ox oy
        # Nearest site origin to the centred cluster, then outwards
        set ideal [expr {$px - $width / 2}]
        set first [expr {max($ox, min([$box xMax] - $width, $ox + round(double($ideal - $ox) / $site_width) * $site_width))}]
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20} {
            set x [expr {$first + $step * $site_width}]
            if {$x < $ox || $x + $width > [$box xMax]} {
                continue
            }
            if {[overlaps_fixed $x [$box yMin] [expr {$x + $width}]]} {
                continue
            }
            set distance [expr {hypot($x + $width / 2 - $px, $cy - $py)}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
                set best [list $row $x $distance]
            }
            break
        }
    }
    return $best
}

# Sites to cover: every row sampled every 0.5 um and at its ends
set samples {}
set step [expr {round(0.5 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        lappend samples [list $x $y 1e12]
    }
    lappend samples [list [$box xMax] $y 1e12]
}

# One cluster on a found place; the samples learn their new distances
proc add_cluster {block cells site counts_name} {
    upvar $counts_name counts
    lassign $site row x distance
    set index [llength $::spare_centres]
    set box [$row getBBox]
    set y [$box yMin]
    set orient [$row getOrient]
    set x0 $x

    set prefix "spare_$index"
    set ties [dict create lo [odb::dbNet_create $block "${prefix}_lo"] hi [odb::dbNet_create $block "${prefix}_hi"]]
    foreach {name master tie} $cells {
        set inst [odb::dbInst_create $block $master "${prefix}_$name"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        dict incr counts [$master getName]

        foreach iterm [$inst getITerms] {
            # Supplies here, since global_connect passes over dont_touch cells
            switch -- [$iterm getSigType] {
                POWER  { $iterm connect [$block findNet VDD]; continue }
                GROUND { $iterm connect [$block findNet VSS]; continue }
            }
            if {$name in {tielo tiehi}} {
                if {[$iterm isOutputSignal]} {
                    $iterm connect [dict get $ties [string range $name 3 end]]
                }
            } elseif {$name eq "flop0"} {
                switch -- [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $::spare_clock_net }
                    SE  { $iterm connect $::spare_enable_net }
                    D   { $iterm connect [dict get $ties lo] }
                    SI  { $iterm connect [dict get $ties lo] }
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [dict get $ties $tie]
            }
        }
        if {$name ne "flop0"} {
            $inst setDoNotTouch 1
        }
    }

    lappend ::spare_centres [list [expr {($x0 + $x) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Samples still over a distance from every cluster, each with its distance
# to the nearest one
proc uncovered {samples limit} {
    set left {}
    foreach sample $samples {
        lassign $sample sx sy nearest
        foreach centre $::spare_centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($sx - $cx, $sy - $cy))}]
            if {$nearest <= $limit} {
                break
            }
        }
        if {$nearest > $limit} {
            lappend left [list $sx $sy $nearest]
        }
    }
    return $left
}

# ==========================================================================
# Clusters
# ==========================================================================
# A grid centred on the core, then one cluster more at the worst covered
# site while any lies over SPARE_COVER um from a cluster: beside a macro
# whose own grid point is dropped, the square grid leaves gaps.
set ::spare_clock_net  $clock_net
set ::spare_enable_net $enable_net
set ::spare_centres {}
set cells {}
foreach {name master_name tie} $spare_cells {
    lappend cells $name $masters($name) $tie
}
set counts [dict create]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows    [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_first [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set site [cluster_site $block $width $reach \
                      [expr {$x_first + $i * $pitch}] [expr {$y_first + $j * $pitch}]]
        if {$site ne ""} {
            add_cluster $block $cells $site counts
        }
    }
}
set grid [llength $::spare_centres]

set cover [expr {$::env(SPARE_COVER) * $dbu}]
set left [uncovered $samples $cover]
while {[llength $left] > 0} {
    lassign [lindex [lsort -real -decreasing -index 2 $left] 0] sx sy
    set site [cluster_site $block $width $reach $sx $sy]
    if {$site eq ""} {
        utl::error FLW 63 "spares: no place for a cluster near the site at ([expr {$sx / $dbu}], [expr {$sy / $dbu}]) um"
    }
    add_cluster $block $cells $site counts
    set left [uncovered $left $cover]
}

puts "spares: $grid clusters on a [expr {double($pitch) / $dbu}] um grid, [expr {[llength $::spare_centres] - $grid}] more where sites lay over $::env(SPARE_COVER) um from a cluster"
dict for {master_name count} $counts {
    puts [format "spares:   %5d %s" $count $master_name]
}
