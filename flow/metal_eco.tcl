# ==========================================================================
# metal_eco.tcl  Change on metal alone from a change file
# ==========================================================================
# Run through ORFS 'make run' in sessions of their own: METAL_PART
# connect, then route (or repin1 and repin2 after a route that stopped on
# a pin without access, DRT-1231), then check, which writes 6_1_fill.odb.
# METAL_CHANGES names the change file; its header gives the line format.
# The released final database is copied in as 6_0_base.odb.

source $::env(SCRIPTS_DIR)/load.tcl

set part          $::env(METAL_PART)
set changes       $::env(METAL_CHANGES)
set results       $::env(RESULTS_DIR)
set reports       $::env(REPORTS_DIR)
set wires_file    [file join $::env(OBJECTS_DIR) 6_0_metal_wires.txt]
set cells_file    [file join $::env(OBJECTS_DIR) 6_0_metal_cells.txt]
set pins_file     [file join $::env(OBJECTS_DIR) 6_0_metal_pins.txt]
set nets_file     [file join $::env(OBJECTS_DIR) 6_0_metal_nets.txt]
set cleared_file  [file join $::env(OBJECTS_DIR) 6_0_metal_cleared.txt]
set spaced_file   [file join $::env(OBJECTS_DIR) 6_0_metal_spaced.txt]
set rerouted_file [file join $::env(OBJECTS_DIR) 6_0_metal_rerouted.txt]
set times_file    [file join $::env(OBJECTS_DIR) 6_0_metal_times.txt]

# wire_signature and access_failures, and read_changes
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] change_file.tcl]

# Special wires of a supply net, box by box
proc supply_signature {net} {
    set data {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                lappend data $via {*}[$box getViaXY]
            } else {
                lappend data [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return [sha2::sha256 [join $data ,]]
}

# Placement of every cell, and the net of every signal pin
proc cell_lines {block} {
    set lines {}
    foreach inst [$block getInsts] {
        lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                           [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort $lines]
}
proc pin_nets {block} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            dict set nets [$inst getName]/[[$iterm getMTerm] getName] \
                [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
    }
    foreach bterm [$block getBTerms] {
        dict set nets PIN/[$bterm getName] [[$bterm getNet] getName]
    }
    return $nets
}
proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}
proc read_lines {path} {
    if {![file exists $path]} {
        error "metal: no file $path from the connect session"
    }
    set channel [open $path]
    set text [string trim [read $channel]]
    close $channel
    return [expr {$text eq "" ? {} : [split $text \n]}]
}

# A master's box where the instance places it, as {xmin ymin xmax ymax}
proc placed_box {inst box} {
    lassign [$inst getOrigin] ox oy
    set corners {}
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch -- [$inst getOrient] {
            R0    { lappend corners $x $y }
            R90   { lappend corners [expr {-$y}] $x }
            R180  { lappend corners [expr {-$x}] [expr {-$y}] }
            R270  { lappend corners $y [expr {-$x}] }
            MY    { lappend corners [expr {-$x}] $y }
            MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
            MX    { lappend corners $x [expr {-$y}] }
            MXR90 { lappend corners $y $x }
        }
    }
    lassign $corners x0 y0 x1 y1
    return [list [expr {min($x0, $x1) + $ox}] [expr {min($y0, $y1) + $oy}] \
                [expr {max($x0, $x1) + $ox}] [expr {max($y0, $y1) + $oy}]]
}

# Terminals of a net that its wires leave apart from the first one. Shapes
# on one layer that touch, and the boxes of one via, are joined.
proc unjoined_terminals {net} {
    set shapes {}
    set names  {}
    set node   0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend shapes [list [[$box getTechLayer] getName] {*}[placed_box $inst $box] $node]
                }
            }
        }
        lappend names [$inst getName]/[[$iterm getMTerm] getName]
        incr node
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
            }
        }
        lappend names PIN/[$bterm getName]
        incr node
    }
    set terminals $node
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $node]
                    }
                } else {
                    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $node]
                }
                incr node
            }
        }
    }
    for {set index 0} {$index < $node} {incr index} {
        set parent($index) $index
    }
    set shapes [lsort -index 0 $shapes]
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $shapes $i] layer x0 y0 x1 y1 a
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shapes $j] other u0 v0 u1 v1 b
            if {$other ne $layer} {
                break
            }
            if {$u0 > $x1 || $u1 < $x0 || $v0 > $y1 || $v1 < $y0} {
                continue
            }
            while {$parent($a) != $a} { set a $parent($a) }
            while {$parent($b) != $b} { set b $parent($b) }
            set parent($b) $a
        }
    }
    set apart {}
    set root 0
    while {$parent($root) != $root} { set root $parent($root) }
    for {set index 1} {$index < $terminals} {incr index} {
        set top $index
        while {$parent($top) != $top} { set top $parent($top) }
        if {$top != $root} {
            lappend apart [lindex $names $index]
        }
    }
    return $apart
}


# ==========================================================================
# Connections of the change file
# ==========================================================================
if {$part eq "connect"} {
    load_design 6_0_base.odb 6_0_base.sdc
    set block [ord::get_db_block]

    # Base wires, cells and pins
    set lines {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            lappend lines [list [$net getName] supply [supply_signature $net]]
        } else {
            lappend lines [list [$net getName] signal [wire_signature $net]]
        }
    }
    write_lines $wires_file $lines
    write_lines $cells_file [cell_lines $block]
    set lines {}
    dict for {pin net} [pin_nets $block] {
        lappend lines [list $pin $net]
    }
    write_lines $pins_file $lines

    # Checks of every line ahead of any change
    set spare_pattern {^spare_([0-9]+)_(inv|buf|nand|nor|aoi|oai|xor|flop)[0-9]+$}
    set lines    [read_changes $changes]
    set seen     [dict create]
    set new_nets [dict create]
    set loads    [dict create]
    set joined   [dict create]
    set driven   [dict create]
    foreach entry $lines {
        lassign $entry number kind name pin net_name
        set where "[file tail $changes] line $number ($kind $name/$pin $net_name)"
        if {[dict exists $seen $name/$pin]} {
            error "metal: $where: the pin is also on line [dict get $seen $name/$pin]"
        }
        dict set seen $name/$pin $number
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "metal: $where: no instance $name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal: $where: $name ([[$inst getMaster] getName]) has no pin $pin"
        }
        set spare [regexp $spare_pattern $name -> cluster]
        set now [$iterm getNet]
        switch -- $kind {
            connect {
                if {!$spare || ![$iterm isInputSignal]} {
                    error "metal: $where: not an input of a spare gate or flip-flop"
                }
                if {$now eq "NULL" || [$now getName] ni [list spare_${cluster}_lo spare_${cluster}_hi]} {
                    error "metal: $where: the pin is not on its cluster's tie"
                }
                dict set joined $name 1
                dict incr loads $net_name
            }
            drive {
                if {!$spare || ![$iterm isOutputSignal]} {
                    error "metal: $where: not an output of a spare gate or flip-flop"
                }
                if {$now ne "NULL"} {
                    error "metal: $where: the output already drives [$now getName]"
                }
                if {[$block findNet $net_name] ne "NULL" || [dict exists $new_nets $net_name]} {
                    error "metal: $where: the net $net_name exists already"
                }
                dict set new_nets $net_name $number
                dict set driven $name 1
            }
            move {
                if {$spare || ![$iterm isInputSignal]} {
                    error "metal: $where: not an input of a cell outside the spares"
                }
                if {$now eq "NULL" || [$now getSigType] in {POWER GROUND}} {
                    error "metal: $where: the pin is on no signal net"
                }
                if {[$now getName] eq $net_name} {
                    error "metal: $where: the pin is on $net_name already"
                }
                dict incr loads $net_name
            }
        }
    }
    foreach entry $lines {
        lassign $entry number kind name pin net_name
        if {$kind eq "drive"} {
            continue
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL" && ![dict exists $new_nets $net_name]} {
            error "metal: [file tail $changes] line $number: no net $net_name, and no drive line makes it"
        }
        if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
            error "metal: [file tail $changes] line $number: $net_name is a supply net"
        }
    }
    dict for {net_name number} $new_nets {
        if {![dict exists $loads $net_name]} {
            error "metal: [file tail $changes] line $number: $net_name gets no load"
        }
    }
    foreach name [dict keys $driven] {
        if {![dict exists $joined $name]} {
            error "metal: [file tail $changes]: $name drives a net with every input still tied"
        }
    }
    # A spare flip-flop's output is already on its scan chain: taken as a
    # register, it drives the net that its chain link has, and other lines
    # give that net its new loads.
    foreach name [dict keys $joined] {
        if {[dict exists $driven $name]} {
            continue
        }
        set output {}
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [[$iterm getNet] getName]
            }
        }
        if {$output eq "" || ![dict exists $loads $output]} {
            error "metal: [file tail $changes]: $name takes inputs and drives nothing"
        }
    }

    # New nets, then the pins. odb refuses connections to dont_touch cells
    # and nets, so the cells and nets that change lose it for the change
    # and get it back after.
    dict for {net_name number} $new_nets {
        odb::dbNet_create $block $net_name
    }
    set changed  [dict create]
    set touched  {}
    foreach entry $lines {
        lassign $entry number kind name pin net_name
        set inst  [$block findInst $name]
        set iterm [$inst findITerm $pin]
        set net   [$block findNet $net_name]
        set old   [$iterm getNet]
        foreach object [list $inst $net $old] {
            if {$object ne "NULL" && [$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend touched $object
            }
        }
        if {$old ne "NULL"} {
            dict set changed [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set changed $net_name 1
    }
    foreach object $touched {
        $object setDoNotTouch 1
    }

    write_lines $nets_file [lsort [dict keys $changed]]
    orfs_write_db [file join $results 6_0_connected.odb]
    set report [open [file join $reports 6_0_metal.rpt] w]
    puts $report "change file: [file normalize $changes], [llength $lines] lines"
    puts $report "new nets: [dict size $new_nets]; changed nets: [dict size $changed]"
    close $report
    exit
}

# ==========================================================================
# Route of the changed nets
# ==========================================================================
# The router repairs and rewrites the wires of every net it reads, held
# ones too, so it sees only the rerouted nets as nets. Every other net
# becomes special, with its wire shapes as special wires, which the router
# keeps as they are. Its own wire is detached meanwhile and attached
# again after the route, byte for byte as stored. The check session judges
# the database written here.
if {[regexp {^(route|repin[1-9])$} $part]} {
    # A route after a failed check starts from that round's wires
    set repair [expr {$part eq "route" && [file exists [file join $results 6_0_repair.odb]]}]
    load_design [expr {$repair ? "6_0_repair.odb" : "6_0_connected.odb"}] 6_0_base.sdc
    set block   [ord::get_db_block]
    set report  [open [file join $reports 6_0_metal.rpt] a]
    set changed [read_lines $nets_file]
    set spaced  [expr {[file exists $spaced_file] ? [read_lines $spaced_file] : {}}]

    # Nets at pins without access
    # A repin session clears the nets whose wires on M1 to M3, or vias up
    # from M1 and M2, lie within N um of a pin that the failed routes' logs
    # name, N being the attempt, and routes them again with the changed nets.
    # A later round keeps the nets that the earlier one cleared among the
    # rerouted nets, with that round's wires: held, they would count as
    # changed held nets, and the router could not repair them.
    set cleared [expr {$repair ? [read_lines $cleared_file] : {}}]
    if {[regexp {^repin([1-9])$} $part -> this_attempt]} {
        set pins [access_failures metal 6_0_metal $this_attempt]

        # Pin boxes, grown
        set margin [expr {$this_attempt * [$block getDbUnitsPerMicron]}]
        set areas  {}
        foreach pin $pins {
            set slash [string last / $pin]
            set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
                error "metal: no pin $pin in 6_0_connected.odb"
            }
            set box [$iterm getBBox]
            lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getName] ni $changed} {
                lappend cleared [$net getName]
            }
        }

        # Nets with low wires in them
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $changed} {
                continue
            }
            set near 0
            $paths begin $wire
            while {!$near && [$paths getNextPath $path]} {
                while {[$paths getNextShape $piece]} {
                    set shape [$piece cget -shape]
                    if {[$shape isVia]} {
                        set via   [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                        set layer [[$via getBottomLayer] getName]
                        set low   [expr {$layer in {M1 M2}}]
                    } else {
                        set low   [expr {[[$shape getTechLayer] getName] in {M1 M2 M3}}]
                    }
                    if {!$low} {
                        continue
                    }
                    foreach area $areas {
                        lassign $area x0 y0 x1 y1
                        if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
                            set near 1
                        }
                    }
                    if {$near} {
                        break
                    }
                }
            }
            if {$near} {
                lappend cleared [$net getName]
            }
        }
        set cleared [lsort -unique $cleared]
        puts $report "$part: the route stopped on [llength $pins] pins without access: [join $pins {, }];\
            [llength $cleared] nets cleared within $this_attempt um of them"
    }
    set rerouted [lsort -unique [concat $changed $cleared]]

    # Wires and guides of the rerouted nets
    foreach name [concat $rerouted $spaced] {
        if {[$block findNet $name] eq "NULL"} {
            error "metal: no net $name in the database"
        }
    }
    foreach name [expr {$repair ? {} : $rerouted}] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }

    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    # Held nets as special wires
    set start  [clock seconds]
    set held   {}
    set guides [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $rerouted || [$net getName] in $spaced} {
            continue
        }
        set wire [$net getWire]
        set kept {}
        foreach guide [$net getGuides] {
            lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                              [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set guides $net $kept
        $net clearGuides
        $net setSpecial
        lappend held $net $wire
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    if {[$shape getTechVia] ne "NULL"} {
                        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
                    } else {
                        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                    }
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        $wire detach
    }
    puts $report "$part: [expr {[llength $held] / 2}] held nets as special wires in [expr {[clock seconds] - $start}] s"

    # The router's write-back crashed in dbITerm::setAccessPoint on the access
    # points that the base's route stored, so they are removed; the router
    # writes them anew.
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }

    # Spaced nets keep their wires and guides, and the router repairs them
    # where they meet the rerouted nets. After a failed check the rerouted
    # nets keep that round's wires too, and no global route runs.
    set spaced_guides [dict create]
    foreach name $spaced {
        set net  [$block findNet $name]
        set kept {}
        foreach guide [$net getGuides] {
            lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                              [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set spaced_guides $net $kept
    }

    # Global and detailed route
    source $::env(FASTROUTE_TCL)
    source [file join [file dirname [info script]] global_route.tcl]
    set start [clock seconds]
    if {!$repair} {
        global_route -verbose
    }
    set global_time [expr {[clock seconds] - $start}]
    dict for {net kept} $spaced_guides {
        $net clearGuides
        foreach entry $kept {
            lassign $entry layer via_layer box congested jumper to_term
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
    }

    set route_args {}
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    set start [clock seconds]
    detailed_route -output_drc [file join $reports 6_0_metal_drc.rpt] -verbose 1 {*}$route_args
    set route_time [expr {[clock seconds] - $start}]
    set violations [detailed_route_num_drvs]

    # Held nets back
    foreach {net wire} $held {
        $net destroySWires
        $net clearSpecial
        if {$wire ne "NULL"} {
            $wire attach $net
        }
        foreach kept [dict get $guides $net] {
            lassign $kept layer via_layer box congested jumper to_term
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
    }

    puts $report "$part: global route $global_time s, detailed route $route_time s on $::env(NUM_CORES) threads, $violations router violations"
    close $report
    if {$violations != 0} {
        error "metal: $violations router violations"
    }
    set channel [open $times_file a]
    puts $channel [expr {$global_time + $route_time}]
    close $channel
    write_lines $cleared_file $cleared
    write_lines $rerouted_file [lsort -unique [concat $rerouted $spaced]]
    orfs_write_db [file join $results 6_0_routed.odb]
    exit
}

# ==========================================================================
# Checks
# ==========================================================================
# A fresh session: the router's checker, run in the route session, kept
# the held nets special and saw nothing. Each check that fails is listed,
# and the session then stops before 6_1_fill.odb is written.
if {$part ne "check"} {
    error "metal: unknown part $part"
}
load_design 6_0_routed.odb 6_0_base.sdc
set block    [ord::get_db_block]
set lines    [read_changes $changes]
set report   [open [file join $reports 6_0_metal.rpt] a]
set changed  [read_lines $nets_file]
set cleared  [read_lines $cleared_file]
set rerouted [read_lines $rerouted_file]
set spaced   [expr {[file exists $spaced_file] ? [read_lines $spaced_file] : {}}]
set failed   {}
if {![design_is_routed]} {
    lappend failed "nets left unrouted"
}

# Checker around the rerouted nets
# The router does not check the corners of special wires, and new wires
# broke the corner spacing to held ones on M2 and M3. A held net in such a
# violation goes to the spaced list, and the Makefile routes again with it
# as an ordinary net that keeps its wires, which the router repairs. Its
# wires cleared and routed anew met the corners of their own neighbours,
# and a blocked spot at a pin could not be routed.
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
# Check boxes: the rerouted wires grown by 1 um, gathered in tiles of
# 40 um. A check of the whole block took 28 GB and was killed.
set margin [$block getDbUnitsPerMicron]
set tile   [expr {40 * $margin}]
set boxes  [dict create]
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            set key [list [expr {([$shape xMin] + [$shape xMax]) / 2 / $tile}] \
                          [expr {([$shape yMin] + [$shape yMax]) / 2 / $tile}]]
            set box [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
            if {[dict exists $boxes $key]} {
                lassign [dict get $boxes $key] x0 y0 x1 y1
                lassign $box u0 v0 u1 v1
                set box [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
            }
            dict set boxes $key $box
        }
    }
}
set boxes [dict values $boxes]

# Checker violations that touch a rerouted net
set found      {}
set neighbours {}
set index      0
set pattern [string map [list NUMBER {(-?[0-9.]+)}] {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(NUMBER, NUMBER\) - \(NUMBER, NUMBER\) on Layer (\S+)}]
foreach box $boxes {
    set file [file join $reports 6_0_metal_check_[incr index].rpt]
    drt::check_drc -output_file $file -box $box
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {-> type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
        set ours 0
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name in $rerouted} {
                set ours 1
            }
        }
        if {!$ours} {
            continue
        }
        lappend found [list $type $sources $layer $x0 $y0]
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni $rerouted &&
                [set net [$block findNet $name]] ne "NULL" && ![$net isSpecial]} {
                lappend neighbours $name
            }
        }
    }
}
set found      [lsort -unique $found]
set neighbours [lsort -unique $neighbours]
puts $report "checker violations at the rerouted nets: [llength $found] in [llength $boxes] boxes"
foreach violation $found {
    lassign $violation type sources layer x y
    puts $report "  $type: $sources, $layer at ($x, $y)"
}
if {[llength $found] > 0} {
    lappend failed "[llength $found] checker violations at the rerouted nets"
}

# Held wires against the base
set kept     0
set moved    {}
set base     [dict create]
foreach line [read_lines $wires_file] {
    lassign $line name kind signature
    dict set base $name [list $kind $signature]
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $base $name]} {
        continue
    }
    lassign [dict get $base $name] kind signature
    dict unset base $name
    if {$name in $rerouted} {
        continue
    }
    set now [expr {$kind eq "supply" ? [supply_signature $net] : [wire_signature $net]}]
    if {$now eq $signature} {
        incr kept
    } else {
        lappend moved $name
    }
}
foreach name [dict keys $base] {
    if {$name ni $rerouted} {
        lappend moved $name
    }
}
puts $report "held nets: $kept with the wire signatures of the base, [llength $moved] changed"
foreach name $moved {
    puts $report "  changed: $name"
}
if {[llength $moved] > 0} {
    lappend failed "[llength $moved] held nets changed"
}

# Cells against the base
set base_cells [read_lines $cells_file]
set cells [cell_lines $block]
if {$base_cells ne $cells} {
    set count 0
    foreach line [concat $base_cells $cells] {
        dict incr count $line
    }
    set odd [dict keys [dict filter $count value 1]]
    foreach line [lrange $odd 0 19] {
        puts $report "  cell differs: $line"
    }
    lappend failed "[llength $odd] cell lines differ from the base"
}
puts $report "cells: [llength $cells], [expr {$base_cells eq $cells ? {placed as in the base} : {NOT as in the base}}]"

# Pins against the base and the change file
set expected [dict create]
foreach line [read_lines $pins_file] {
    dict set expected {*}$line
}
foreach entry $lines {
    lassign $entry number kind name pin net_name
    dict set expected $name/$pin $net_name
}
set wrong 0
set pins_now [pin_nets $block]
dict for {pin net_name} $pins_now {
    if {![dict exists $expected $pin] || [dict get $expected $pin] ne $net_name} {
        puts $report "  pin differs: $pin on $net_name"
        incr wrong
    }
}
dict for {pin net_name} $expected {
    if {![dict exists $pins_now $pin]} {
        puts $report "  pin missing: $pin"
        incr wrong
    }
}
puts $report "connections: [expr {$wrong == 0 ? {as the change file says} : "$wrong pins not as the change file says"}]"
if {$wrong > 0} {
    lappend failed "$wrong pins not as the change file says"
}

# Wires of the rerouted nets reach every pin
set open 0
foreach name $rerouted {
    set apart [unjoined_terminals [$block findNet $name]]
    if {[llength $apart] > 0} {
        puts $report "  $name: wires miss [join $apart {, }]"
        incr open
    }
}
puts $report "rerouted nets with every pin on their wires: [expr {[llength $rerouted] - $open}] of [llength $rerouted]"
if {$open > 0} {
    lappend failed "$open rerouted nets miss pins"
}

# Changed, cleared and rerouted nets
puts $report "changed nets: [llength $changed]"
foreach name $changed {
    set net [$block findNet $name]
    puts $report [format "  %-40s %3d pins" $name [expr {[$net getITermCount] + [$net getBTermCount]}]]
}
puts $report "cleared nets: [llength [concat $cleared $spaced]]"
foreach name $cleared {
    puts $report "  $name (pin access, routed anew)"
}
foreach name $spaced {
    puts $report "  $name (spacing, repaired by the router)"
}
puts $report "rerouted nets: [llength $rerouted]"
puts $report "route time: [tcl::mathop::+ {*}[read_lines $times_file]] s over [llength [read_lines $times_file]] route sessions"

# Another round only when the checker's violations failed alone
if {[llength $failed] == 1 && [llength $neighbours] > 0} {
    write_lines $spaced_file [lsort -unique [concat $spaced $neighbours]]
    puts $report "held nets at them, repaired in the next round: [join $neighbours {, }]"
}
if {[llength $failed] > 0} {
    puts $report "FAIL: [join $failed {; }]"
    close $report
    error "metal: [join $failed {; }]"
}
puts $report "PASS"
close $report
orfs_write_db [file join $results 6_1_fill.odb]
file copy -force [file join $results 6_0_base.sdc] [file join $results 6_1_fill.sdc]
