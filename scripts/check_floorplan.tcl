# ==========================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ==========================================================================
# Usage: openroad -exit -no_splash scripts/check_floorplan.tcl
# Environment: FLOORPLAN_RESULTS (flow results), FLOORPLAN_PLACED (placed
# database, default 3_place.odb there), FLOORPLAN_CONFIG (flow settings).

set results build/flow/results/asap7/abelia_fim/base
set config  flow/config.mk
if {[info exists ::env(FLOORPLAN_RESULTS)]} {
    set results $::env(FLOORPLAN_RESULTS)
}
if {[info exists ::env(FLOORPLAN_CONFIG)]} {
    set config $::env(FLOORPLAN_CONFIG)
}
set placed $results/3_place.odb
if {[info exists ::env(FLOORPLAN_PLACED)]} {
    set placed $::env(FLOORPLAN_PLACED)
}
set synthesized $results/1_synth.odb

set misses 0
proc miss {message} {
    global misses
    puts "check_floorplan: FAIL $message"
    incr misses
}

proc done {} {
    global misses
    if {$misses > 0} {
        puts "check_floorplan: $misses misses"
        exit 1
    }
    puts "check_floorplan: PASS"
    exit 0
}

# ==========================================================================
# Flow settings
# ==========================================================================
foreach path [list $config $placed $synthesized] {
    if {![file isfile $path]} {
        miss "$path is missing"
    }
}
if {$misses > 0} {
    done
}

set channel [open $config]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        set setting($name) $value
    }
}
close $channel

proc setting {name} {
    global setting config
    if {![info exists setting($name)] || [regexp {\$} $setting($name)]} {
        miss "$config gives no plain value for $name"
        return ""
    }
    return $setting($name)
}

set utilization [setting FLOORPLAN_UTILIZATION]
set aspect      [setting FLOORPLAN_ASPECT]
set halo_x      [setting MACRO_ROWS_HALO_X]
set halo_y      [setting MACRO_ROWS_HALO_Y]
set chains      [setting SCAN_CHAINS]
set min_layer   [setting MIN_ROUTING_LAYER]
set max_layer   [setting MAX_ROUTING_LAYER]
if {$misses > 0} {
    done
}

# ==========================================================================
# Databases
# ==========================================================================
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Synthesized cell and macro area
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synthesized
set synth_block [[$synth_db getChip] getBlock]
set dbu [$synth_block getDbUnitsPerMicron]
set synthesized_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
odb::dbDatabase_destroy $synth_db

read_db $placed
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ==========================================================================
# Outline
# ==========================================================================
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]

# The spare cells (flow/spares.tcl) take row sites too
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set floorplan_utilization [expr {100.0 * ($synthesized_area + $spare_area) / ($core_width * $core_height)}]
if {abs($floorplan_utilization - $utilization) > 1.0} {
    miss [format "utilization at the floorplan %.1f%%, target %s%%" $floorplan_utilization $utilization]
}
foreach {what width height} [list die $die_width $die_height core $core_width $core_height] {
    set ratio [expr {$width / $height}]
    if {abs($ratio - $aspect) > 0.005 * $aspect} {
        miss [format "%s aspect %.4f, target %s" $what $ratio $aspect]
    }
}
puts [format "check_floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization at the floorplan %.1f%% (spare cells %.1f um2)" \
    $die_width $die_height $core_width $core_height $floorplan_utilization $spare_area]

# ==========================================================================
# Macros: core, keep-out, grid, column and orientation
# ==========================================================================
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set summaries 0
foreach inst $macros {
    if {[string match *summary_ram* [$inst getName]]} {
        incr summaries
    }
}

set site_width [um [[lindex [$block getRows] 0] getSpacing]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set m4_pitch   [um [[$tech findLayer M4] getPitchY]]

array set expected_orient {S MY F0 MY F1 R0 P0 MY P1 R0}
foreach column {S F0 F1 P0 P1} {
    set column_x($column) {}
}
set top_of_f0 ""

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set x    [um [$box xMin]]
    set y    [um [$box yMin]]

    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name is not fixed"
    }

    # Placement grid, and M4 pins on track
    set column_offset [expr {($x - [um [$core xMin]]) / $site_width}]
    set row_offset    [expr {($y - [um [$core yMin]]) / $row_height}]
    if {abs($column_offset - round($column_offset)) > 1e-6 || abs($row_offset - round($row_offset)) > 1e-6} {
        miss "$name at ($x, $y) is off the placement grid"
    }
    set track_offset [expr {$y / $m4_pitch}]
    if {abs($track_offset - round($track_offset)) > 1e-6} {
        miss "$name at ($x, $y) has its pins off the M4 tracks"
    }

    # Keep-out: no standard cell within the halo
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            continue
        }
        set cell [$other getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr intruders
        }
    }
    if {$intruders > 0} {
        miss "$name has $intruders cells inside its keep-out"
    }

    # Column from role and index
    set numbers [regexp -all -inline {[0-9]+} $name]
    if {![regexp {(fingerprint|payload|summary)_ram} $name -> role] || [llength $numbers] != 1} {
        miss "$name has no role and single index"
        continue
    }
    set index [lindex $numbers 0]
    switch -- $role {
        fingerprint { set column [expr {$index < 2 ? "F0" : "F1"}] }
        payload     { set column [expr {$index < 2 ? "P0" : "P1"}] }
        summary     { set column [expr {$index < 3 ? "S" : "F0"}] }
    }
    if {$role eq "summary" && $column eq "F0"} {
        set top_of_f0 $inst
    }
    lappend column_x($column) $x
    set orient [$inst getOrient]
    if {$orient ne $expected_orient($column)} {
        miss "$name in column $column is $orient, expected $expected_orient($column)"
    }
}

if {[llength $macros] != 8 + $summaries || $summaries < 2 || $summaries > 4} {
    miss "[llength $macros] macros with $summaries summaries"
}

# Columns west to east, each one x
set previous -1
foreach column {S F0 F1 P0 P1} {
    set xs [lsort -unique -real $column_x($column)]
    if {[llength $xs] != 1} {
        miss "column $column has macros at x = $xs"
        continue
    }
    if {$xs <= $previous} {
        miss "column $column at x = $xs is not east of the previous column"
    }
    set previous $xs
}

# The fourth summary macro tops column F0
if {$top_of_f0 ne ""} {
    foreach inst $macros {
        if {[string match *fingerprint_ram* [$inst getName]] \
                && [[$inst getBBox] xMin] == [[$top_of_f0 getBBox] xMin] \
                && [[$inst getBBox] yMin] > [[$top_of_f0 getBBox] yMin]} {
            miss "[$top_of_f0 getName] is not on top of column F0"
        }
    }
}

# ==========================================================================
# Pins: sides and layers
# ==========================================================================
set west_patterns {clk rst_n req_* scan_en scan_in*}
set east_patterns {result_* flush_* scan_out*}
set horizontal {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal [$layer getName]
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach pattern $west_patterns {
        if {[string match $pattern $name]} {
            set side west
        }
    }
    foreach pattern $east_patterns {
        if {[string match $pattern $name]} {
            set side east
        }
    }
    if {$side eq ""} {
        miss "port $name belongs to no edge"
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        miss "port $name is not placed"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$side eq "west" && [$box xMin] != [$die xMin]} {
                miss "port $name is not on the west edge"
            }
            if {$side eq "east" && [$box xMax] != [$die xMax]} {
                miss "port $name is not on the east edge"
            }
            if {$layer ni $horizontal} {
                miss "port $name is on $layer, not a horizontal layer"
            }
        }
    }
}

# ==========================================================================
# Scan: flops and chains
# ==========================================================================
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        miss "[$inst getName] is a plain $master"
    }
    if {[regexp {^SDFH} $master]} {
        lappend scan_flops $inst
    }
}
if {[llength $scan_flops] == 0} {
    miss "no scan flip-flops"
}

proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# Instances whose input PIN a net reaches through buffers, and the ports on the way
proc reached {net pin} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[reached [[$inst findITerm Y] getNet] $pin]
        } elseif {[[$iterm getMTerm] getName] eq $pin} {
            lappend found $inst
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    return $found
}

set stitched 0
set lengths {}
foreach flop $scan_flops {
    set on_chain($flop) 0
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port "scan_in\[$chain\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        miss "no port $port"
        continue
    }
    set next [lsearch -all -inline -not -exact [reached [$bterm getNet] SI] $port]
    set length 0
    while {[llength $next] == 1 && [lindex $next 0] ne "scan_out\[$chain\]"} {
        set flop [lindex $next 0]
        if {![info exists on_chain($flop)] || $on_chain($flop)} {
            miss "chain $chain meets [$flop getName] twice or off the scan flops"
            break
        }
        set on_chain($flop) 1
        incr length
        set next {}
        foreach item [reached [[$flop findITerm QN] getNet] SI] {
            if {[string match scan_out* $item] || [info exists on_chain($item)]} {
                lappend next $item
            }
        }
    }
    if {[llength $next] != 1 || [lindex $next 0] ne "scan_out\[$chain\]"} {
        miss "chain $chain from $port ends after $length flops at '$next', not at scan_out\[$chain\]"
    }
    lappend lengths $length
    incr stitched $length
}
if {$stitched != [llength $scan_flops]} {
    miss "[llength $scan_flops] scan flops, $stitched of them on chains"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "chain lengths $lengths are not balanced"
}
puts "check_floorplan: [llength $scan_flops] scan flops, chains of $lengths"

# Scan enable on every scan flop, through buffers
foreach inst [reached [[$block findBTerm scan_en] getNet] SE] {
    set has_enable($inst) 1
}
set missing 0
foreach flop $scan_flops {
    if {![info exists has_enable($flop)]} {
        incr missing
    }
}
if {$missing > 0} {
    miss "$missing scan flops have SE off scan_en"
}

# ==========================================================================
# Routing layers
# ==========================================================================
set top [[$tech findLayer $max_layer] getRoutingLevel]
if {$max_layer ne "M7"} {
    miss "MAX_ROUTING_LAYER is $max_layer, not M7"
}
if {[[$tech findLayer $min_layer] getRoutingLevel] < 1} {
    miss "MIN_ROUTING_LAYER $min_layer is no routing layer"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach box [$wire getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top} {
            miss "net [$net getName] has wire on [[$box getTechLayer] getName]"
            break
        }
    }
}

# ==========================================================================
# Supplies
# ==========================================================================
# Every supply pin of every instance, macros and taps too, is on its net.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                miss "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 5} {
    miss "$unconnected supply pins in all are not on their nets"
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        miss "no supply net $name"
    } elseif {[$net getSWires] eq ""} {
        miss "supply net $name has no grid"
    }
}

done
