# ==========================================================================
# hold_correlation.tcl  Hold at FF, estimated against extracted parasitics
# ==========================================================================
# Run through ORFS 'make run'. HOLD_CORRELATION_VIEW is estimated (5_1_grt.odb
# routed again by global_route) or extracted (5_route.odb with OpenRCX), and
# HOLD_CORRELATION_MODE is func, shift, flow (func.sdc with scan_en free) or
# stage (the stage's own SDC). The database is only read, never written.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set view    $::env(HOLD_CORRELATION_VIEW)
set mode    $::env(HOLD_CORRELATION_MODE)
set out     $::env(HOLD_CORRELATION_OUT)
set results $::env(RESULTS_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]
set label   ${view}_$mode
if {[info exists ::env(HOLD_CORRELATION_LABEL)]} {
    set label $::env(HOLD_CORRELATION_LABEL)_$mode
}
file mkdir $out

# Database
if {$view eq "estimated"} {
    read_db [file join $results 5_1_grt.odb]
} else {
    read_db [file join $results 5_route.odb]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Layer RC of the estimate under trial
if {[info exists ::env(HOLD_CORRELATION_LAYER_RC)]} {
    source $::env(HOLD_CORRELATION_LAYER_RC)
}

# Constraints of the mode
# The SDC is read before any parasitics, so that both views pick the same
# reference register for the port budgets.
set ::clock_tree_built 1
if {$mode eq "shift"} {
    source $project/constraints/shift.sdc
} elseif {$mode eq "stage"} {
    read_sdc [file join $results [expr {$view eq "estimated" ? "5_1_grt.sdc" : "5_route.sdc"}]]
} else {
    if {$mode eq "flow"} {
        set ::env(SCAN_ENABLE_FREE) 1
    } else {
        unset -nocomplain ::env(SCAN_ENABLE_FREE)
    }
    source $project/constraints/func.sdc
}
set_propagated_clock [all_clocks]

# Parasitics
if {$view eq "estimated"} {
    source $::env(FASTROUTE_TCL)
    source $project/flow/global_route.tcl

    # read_guides gives no parasitics (GRT-0008), so the nets are routed
    # again as the route stage did, on the pin access kept in the database
    if {[info exists ::env(HOLD_CORRELATION_PIN_ACCESS)]} {
        pin_access
    }
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
} else {
    set spef [file join $out 5_route_rcx.spef]
    if {![file exists $spef]} {
        # Extraction reorders the wires in memory, which is harmless here
        # because this session writes no database.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef.partial
        file rename $spef.partial $spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Worst slacks
set summary [open [file join $out $label.summary] w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-8s setup WNS %8.1f ps   hold WNS %8.1f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $summary

# One hold path end in columns, times in ps
proc path_line {path_end} {
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set launch [get_property $first arrival]
    set wire 0.0
    set cell 0.0
    set previous_pin [get_property $first pin]
    set previous_time $launch
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {[get_full_name [$pin instance]] ne [get_full_name [$previous_pin instance]] \
                || [$pin is_top_level_port] || [$previous_pin is_top_level_port]} {
            set wire [expr {$wire + $time - $previous_time}]
        } else {
            set cell [expr {$cell + $time - $previous_time}]
        }
        set previous_pin $pin
        set previous_time $time
    }
    # Point arrivals come in ps, the path end's figures in seconds
    set arrival [expr {1e12 * [$path_end data_arrival_time]}]
    set required [expr {1e12 * [$path_end data_required_time]}]
    set capture [expr {1e12 * [$path_end target_clk_delay]}]
    set margin [expr {1e12 * [$path_end margin]}]
    set values [list $launch [expr {$arrival - $launch}] $wire $cell $capture $margin \
                    [expr {$required - $capture - $margin}] $required $arrival]
    set line [list [get_full_name [$path_end pin]] \
                  [get_full_name [get_property $path_end startpoint]] \
                  [format %.3f [expr {1e12 * [$path_end slack]}]]]
    foreach value $values {
        lappend line [format %.3f $value]
    }
    return [join $line "\t"]
}

# Hold path ends at FF
set table [open [file join $out $label.paths] w]
puts $table [join {endpoint startpoint slack launch data data_wire data_cell capture library_hold crpr_uncertainty required arrival} "\t"]
if {$view eq "extracted"} {
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
                  -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $ends 0 199] {
        puts $table [path_line $path_end]
    }
} else {
    set channel [open $::env(HOLD_CORRELATION_ENDPOINTS)]
    foreach name [split [string trim [read $channel]] "\n"] {
        set ends [find_timing_paths -path_delay min -scenes fast -to [get_pins $name] \
                      -group_path_count 1 -endpoint_path_count 1]
        puts $table [path_line [lindex $ends 0]]
    }
    close $channel
}
close $table

if {![info exists ::env(HOLD_CORRELATION_NETS)]} {
    exit
}

# Cells other than fill, decap and taps
set cells [open [file join $out $view.cells] w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        puts $cells "[$inst getName] $master [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
    }
}
close $cells

# Clock arrival at every register and at its leaf driver
set latencies [::clock_arrival::latencies]
set clocks [open [file join $out $label.clock] w]
puts $clocks [join {pin driver slow_sink fast_sink slow_driver fast_driver} "\t"]
dict for {pin corners} [dict get $latencies clk] {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} {
        continue
    }
    set at_driver [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise]
    if {![dict exists $at_driver clk]} {
        continue
    }
    set line [list [get_full_name $pin] [get_full_name $driver]]
    foreach corner {slow fast} {
        lappend line [format %.3f [expr {1e12 * [dict get $corners $corner]}]]
    }
    foreach corner {slow fast} {
        lappend line [format %.3f [expr {1e12 * [dict get $at_driver clk $corner]}]]
    }
    puts $clocks [join $line "\t"]
}
close $clocks

# Wire lengths by layer, global and detailed
if {$view eq "estimated"} {
    estimate_parasitics -global_routing -spef_file [file join $out estimated.spef]
    report_wire_length -net * -global_route -verbose -file [file join $out estimated.lengths]
} else {
    source $::env(FASTROUTE_TCL)
    source $project/flow/global_route.tcl
    read_guides [file join $results route.guide]
    report_wire_length -net * -global_route -detailed_route -verbose -file [file join $out extracted.lengths]
}
exit
