# ==========================================================================
# check_views_lef.tcl  Abstract against the routed block and the netlist
# ==========================================================================
# Usage: openroad -exit -no_splash scripts/check_views_lef.tcl
# Environment: VIEWS_DIR (hand-off views, default build/views),
# VIEWS_RESULTS (flow results, default those of the base variant).

set views    build/views
set results  build/flow/results/asap7/abelia_fim/base
set platform build/platform/asap7
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}
if {[info exists ::env(VIEWS_RESULTS)]} {
    set results $::env(VIEWS_RESULTS)
}
set routed   $results/6_final.odb
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lef      $views/abelia_fim.lef
set netlist  $views/abelia_fim.v

# Expected messages
suppress_message ODB 227
suppress_message ODB 394
suppress_message ORD 2011

set misses 0
proc miss {message} {
    global misses
    puts "check_views: FAIL lef: $message"
    incr misses
}

# Views and inputs
foreach path [list $tech_lef $lef $netlist $routed] {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "check_views: FAIL lef: $path is missing or empty"
        exit 1
    }
}

# Use, direction, layers, edges and rectangles of a pin, in um from the
# lower left corner of an outline
proc pin_shapes {sig_type io_type boxes dbu x0 y0 width height} {
    set layers {}
    set edges  {}
    set rects  {}
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set xl [expr {[$box xMin] - $x0}]
        set yl [expr {[$box yMin] - $y0}]
        set xh [expr {[$box xMax] - $x0}]
        set yh [expr {[$box yMax] - $y0}]
        lappend layers $layer
        if {$xl == 0}       { lappend edges west }
        if {$xh == $width}  { lappend edges east }
        if {$yl == 0}       { lappend edges south }
        if {$yh == $height} { lappend edges north }
        lappend rects [format "%s %.3f %.3f %.3f %.3f" $layer \
            [expr {double($xl) / $dbu}] [expr {double($yl) / $dbu}] \
            [expr {double($xh) / $dbu}] [expr {double($yh) / $dbu}]]
    }
    return [dict create use $sig_type direction $io_type layers [lsort -unique $layers] \
        edges [lsort -unique $edges] rects [lsort $rects]]
}

# ==========================================================================
# Abstract, read with the technology
# ==========================================================================
set view_db [odb::dbDatabase_create]
odb::read_lef $view_db $tech_lef
if {[catch {odb::read_lef $view_db $lef} library] || $library eq "NULL"} {
    puts "check_views: FAIL lef: $lef is not read: $library"
    exit 1
}
set master [$view_db findMaster abelia_fim]
if {$master eq "NULL"} {
    puts "check_views: FAIL lef: $lef has no macro abelia_fim"
    exit 1
}
set lef_dbu    [[$view_db getTech] getDbUnitsPerMicron]
set lef_width  [$master getWidth]
set lef_height [$master getHeight]

set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    dict set lef_pins [$mterm getName] [pin_shapes [$mterm getSigType] [$mterm getIoType] \
        $boxes $lef_dbu 0 0 $lef_width $lef_height]
}

# ==========================================================================
# Routed database
# ==========================================================================
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $routed
set block [[$routed_db getChip] getBlock]
set dbu   [[$routed_db getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]

set routed_pins [dict create]
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    dict set routed_pins [$bterm getName] [pin_shapes [$bterm getSigType] [$bterm getIoType] \
        $boxes $dbu [$die xMin] [$die yMin] [$die dx] [$die dy]]
}

# ==========================================================================
# Netlist, linked on the kit's cells
# ==========================================================================
read_lef $tech_lef
foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64} {
    read_lef $platform/lef/$name.lef
}
read_verilog $netlist
link_design abelia_fim

set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}

# ==========================================================================
# Size
# ==========================================================================
set lef_size [format "%.3f x %.3f" [expr {double($lef_width) / $lef_dbu}] [expr {double($lef_height) / $lef_dbu}]]
set die_size [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {$lef_size ne $die_size} {
    miss "size $lef_size um, die $die_size um"
}

# ==========================================================================
# Pins against the routed database
# ==========================================================================
foreach name [dict keys $routed_pins] {
    if {![dict exists $lef_pins $name]} {
        miss "$name is in the routed database but not in the abstract"
    }
}
set signal_pins 0
set supply_pins 0
dict for {name pin} $lef_pins {
    if {![dict exists $routed_pins $name]} {
        miss "$name is in the abstract but not in the routed database"
        continue
    }
    foreach key {use direction layers edges rects} {
        set lef_value    [dict get $pin $key]
        set routed_value [dict get $routed_pins $name $key]
        if {$lef_value ne $routed_value} {
            miss "$name $key [lrange $lef_value 0 9], routed [lrange $routed_value 0 9]"
        }
    }
    if {[dict get $pin use] eq "SIGNAL"} {
        incr signal_pins
    } else {
        incr supply_pins
    }
}

# ==========================================================================
# Signal pins against the netlist's ports
# ==========================================================================
# The netlist carries no supply ports
dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
        miss "port $name of the netlist is not in the abstract"
    } elseif {[dict get $lef_pins $name direction] ne $direction} {
        miss "$name is [dict get $lef_pins $name direction] in the abstract, $direction in the netlist"
    }
}
dict for {name pin} $lef_pins {
    if {[dict get $pin use] eq "SIGNAL" && ![dict exists $ports $name]} {
        miss "signal pin $name of the abstract is not a port of the netlist"
    }
}

# Summary
set result [expr {$misses ? "FAIL ($misses findings)" : "PASS"}]
puts "check_views: lef: $lef_size um, $signal_pins signal and $supply_pins supply pins, held to the\
    routed die and its [dict size $routed_pins] pins and to [dict size $ports] netlist ports; $result"
if {$misses} {
    exit 1
}
