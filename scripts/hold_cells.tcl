# ==========================================================================
# hold_cells.tcl  Hold buffers by endpoint class and stage
# ==========================================================================
# Environment: HOLD_RESULTS (the flow's results folder), HOLD_FINAL (the
# database to count), HOLD_REPORT (output file). A hold buffer belongs to
# the first stage database that holds it.

set results $::env(HOLD_RESULTS)
set final   $::env(HOLD_FINAL)

proc hold_names {path} {
    if {![file exists $path]} {
        error "hold_cells: $path not found"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set names [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    odb::dbDatabase_destroy $db
    return $names
}

# Stages in flow order
set stages {}
foreach {stage file} {cts 4_cts.odb route 5_route.odb} {
    lappend stages $stage [hold_names [file join $results $file]]
}

read_db $final
set block [ord::get_db_block]

# Endpoint class of a buffer: the pins it reaches through buffers
proc endpoint_class {inst} {
    set classes {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set inst  [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net   [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend classes port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load   [$iterm getInst]
            set master [$load getMaster]
            if {[string match hold* [$load getName]] && [regexp {^BUF} [$master getName]]} {
                lappend queue $load
            } elseif {[$master isBlock]} {
                lappend classes sram
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend classes si
            } else {
                lappend classes data
            }
        }
    }
    foreach class {si sram data port} {
        if {$class in $classes} {
            return $class
        }
    }
    return none
}

set counts [dict create]
set areas  [dict create]
set total 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
        continue
    }
    set stage eco
    foreach {candidate names} $stages {
        if {[dict exists $names $name]} {
            set stage $candidate
            break
        }
    }
    set class [endpoint_class $inst]
    dict incr counts "$stage $class"
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ([$block getDbUnitsPerMicron] ** 2)}]
    foreach key [list "$stage $class" "$stage total" "all $class" "all total"] {
        dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $area : $area}]
    }
    incr total
}

set out [open $::env(HOLD_REPORT) w]
puts $out "# Hold buffers in [file tail $final] by the stage that added them and the endpoint"
puts $out "# class they feed (scripts/hold_cells.tcl)"
puts $out [format "%-8s %8s %8s %8s %8s %8s %10s" stage si sram data port all area_um2]
foreach stage {cts route eco all} {
    set row {}
    set sum 0
    foreach class {si sram data port} {
        set count 0
        dict for {key value} $counts {
            lassign $key key_stage key_class
            if {($stage eq "all" || $key_stage eq $stage) && $key_class eq $class} {
                incr count $value
            }
        }
        lappend row $count
        incr sum $count
    }
    set area [expr {[dict exists $areas "$stage total"] ? [dict get $areas "$stage total"] : 0.0}]
    puts $out [format "%-8s %8d %8d %8d %8d %8d %10.2f" $stage {*}$row $sum $area]
}
set row {}
foreach class {si sram data port total} {
    lappend row [expr {[dict exists $areas "all $class"] ? [dict get $areas "all $class"] : 0.0}]
}
puts $out [format "%-8s %8.2f %8.2f %8.2f %8.2f %8.2f  (um2 by class)" area {*}$row]
close $out
puts "hold_cells: $total hold buffers in [file tail $final]"
foreach stage {cts route eco} {
    if {[dict exists $counts "$stage none"]} {
        error "hold_cells: a hold buffer of the $stage stage drives no endpoint"
    }
}
