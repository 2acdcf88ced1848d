# ==========================================================================
# check_clock_spacing.tcl  Rerouted wires against the clock tree's spacing
# ==========================================================================
# Usage: openroad -exit -no_splash scripts/check_clock_spacing.tcl
# Environment: CLOCK_SPACING_ODB (changed database), CLOCK_SPACING_REROUTED
# (rerouted nets, one a line, as the metal stage writes them).
#
# The metal stage routes with every other net held as special wires at
# default spacing, so a new wire can pass a clock wire closer than the
# tree's non-default rule, and DRC does not see it. Each metal box of a
# rerouted net (segments and via metal) is measured against every box on
# its layer of each clock net that carries a rule. The distance is edge to
# edge, Euclidean where the boxes share no run, and must be at least the
# rule's spacing on that layer. Clock nets without a rule are left to DRC.

proc stop {message} {
    puts "check_clock_spacing: FAIL $message"
    exit 1
}

set odb           [expr {[info exists ::env(CLOCK_SPACING_ODB)] ? $::env(CLOCK_SPACING_ODB) : ""}]
set rerouted_file [expr {[info exists ::env(CLOCK_SPACING_REROUTED)] ? $::env(CLOCK_SPACING_REROUTED) : ""}]
if {$odb eq "" || ![file isfile $odb]} {
    stop "no database '$odb' (CLOCK_SPACING_ODB)"
}
if {$rerouted_file eq "" || ![file isfile $rerouted_file]} {
    stop "no rerouted list '$rerouted_file' (CLOCK_SPACING_REROUTED)"
}

# Rerouted nets
set channel [open $rerouted_file]
set lines [split [read $channel] \n]
close $channel
set rerouted {}
set number 0
foreach line $lines {
    incr number
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {![regexp {^\S+$} $name]} {
        stop "[file tail $rerouted_file] line $number not understood: $line"
    }
    lappend rerouted $name
}
set rerouted [lsort -unique $rerouted]
if {[llength $rerouted] == 0} {
    stop "[file tail $rerouted_file] names no net"
}

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Metal boxes of a net's wire as {layer xmin ymin xmax ymax}, via metal
# included and cuts left out
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia]} {
                lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING"} {
                    lappend boxes [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                       [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            }
        }
    }
    return $boxes
}

# ==========================================================================
# Clock nets with a rule
# ==========================================================================
set clock_boxes [dict create]
set spacings    [dict create]
set rules       [dict create]
set clock_nets  0
set clock_count 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    incr clock_nets
    dict set rules [$rule getName] 1
    set boxes [wire_boxes $net]
    if {[llength $boxes] == 0} {
        stop "clock net [$net getName] ([$rule getName]) has no wires"
    }
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set spacing [$layer_rule getSpacing]
        dict lappend clock_boxes [$layer getName] [list $x0 $y0 $x1 $y1 [$net getName] [$rule getName] $spacing]
        dict set spacings [$layer getName] [um $spacing] 1
        incr clock_count
    }
}
if {$clock_nets == 0} {
    stop "no clock net in [file tail $odb] carries a non-default rule"
}
if {$clock_count == 0} {
    stop "no wire of the $clock_nets clock nets with a rule lies on a layer of their rules"
}
set layers [lsort -dictionary [dict keys $clock_boxes]]
puts "check_clock_spacing: $clock_nets clock nets under [dict size $rules] rules, $clock_count boxes"
foreach layer $layers {
    puts [format "check_clock_spacing:   %-4s %5d clock boxes, rule spacing %s um" $layer \
        [llength [dict get $clock_boxes $layer]] [join [lsort -real [dict keys [dict get $spacings $layer]]] {, }]]
}

# ==========================================================================
# Rerouted boxes against clock boxes
# ==========================================================================
# Overlapping boxes count as distance 0, a short that DRC also reports.
set closest     [dict create]
set violations  {}
set boxes_count 0
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stop "no net $name in [file tail $odb]"
    }
    set boxes [wire_boxes $net]
    if {[llength $boxes] == 0} {
        stop "rerouted net $name has no wires"
    }
    incr boxes_count [llength $boxes]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set layer [$layer getName]
        if {![dict exists $clock_boxes $layer]} {
            continue
        }
        foreach other [dict get $clock_boxes $layer] {
            lassign $other u0 v0 u1 v1 clock rule spacing
            if {$clock eq $name} {
                continue
            }
            set dx [expr {max(0, $u0 - $x1, $x0 - $u1)}]
            set dy [expr {max(0, $v0 - $y1, $y0 - $v1)}]
            set distance [expr {hypot($dx, $dy)}]
            if {![dict exists $closest $layer] || $distance < [lindex [dict get $closest $layer] 0]} {
                dict set closest $layer [list $distance $spacing $name $clock]
            }
            if {$distance < $spacing} {
                lappend violations [format "%s %s (%s %s %s %s) %s um from %s (%s %s %s %s), %s needs %s um" \
                    $layer $name [um $x0] [um $y0] [um $x1] [um $y1] [um $distance] \
                    $clock [um $u0] [um $v0] [um $u1] [um $v1] $rule [um $spacing]]
            }
        }
    }
}

# ==========================================================================
# Summary
# ==========================================================================
set violations [lsort -unique $violations]
foreach violation $violations {
    puts "check_clock_spacing: $violation"
}
set nearest ""
foreach layer $layers {
    if {![dict exists $closest $layer]} {
        puts [format "check_clock_spacing:   %-4s no rerouted box" $layer]
        continue
    }
    lassign [dict get $closest $layer] distance spacing name clock
    puts [format "check_clock_spacing:   %-4s closest %s um (rule %s um), %s to %s" \
        $layer [um $distance] [um $spacing] $name $clock]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $spacing $layer]
    }
}
if {$nearest eq ""} {
    stop "no rerouted box lies on a layer of the clock rules"
}
lassign $nearest distance spacing layer
set counts "[llength $rerouted] rerouted nets ($boxes_count boxes) against $clock_nets clock nets with a rule ($clock_count boxes), closest approach [um $distance] um on $layer (rule [um $spacing] um)"
if {[llength $violations] > 0} {
    puts "check_clock_spacing: FAIL [llength $violations] spacings below the rule, $counts"
    exit 1
}
puts "check_clock_spacing: PASS $counts"
exit 0
