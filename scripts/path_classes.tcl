# ==========================================================================
# path_classes.tcl  Failing setup endpoints at the slow corner, by class
# ==========================================================================
# Run through ORFS 'make run' with CORNERS=slow. Reads PATHS_ODB with the
# functional constraints as sign-off reads them (scan_en held at 0) at
# CLOCK_PERIOD_PS, clocks as built, and writes PATHS_REPORT: one line a
# class of failing endpoints with count and worst slack, worst first. A
# class is the launching and capturing register groups (indices and bit
# numbers folded) with the capturing pin.
# Environment: PATHS_ODB, PATHS_REPORT, PATHS_PARASITICS (placement,
# global_routing or a SPEF file), PATHS_MODE (signoff or flow)
foreach name {PATHS_ODB PATHS_REPORT PATHS_PARASITICS PATHS_MODE} {
    if {![info exists ::env($name)]} {
        error "path_classes: $name is not set"
    }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics first, so that the port budgets count from the mean clock
# arrival with them
switch -- $::env(PATHS_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing {
        # The flow's layer adjustments, then a fresh global route
        source $::env(PRE_GLOBAL_ROUTE_TCL)
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    default        { read_spef $::env(PATHS_PARASITICS) }
}

switch -- $::env(PATHS_MODE) {
    signoff { unset -nocomplain ::env(SCAN_ENABLE_FREE) }
    flow    { set ::env(SCAN_ENABLE_FREE) 1 }
    default { error "path_classes: PATHS_MODE is signoff or flow" }
}
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# Register group of a pin or port: the instance path with indices and bit
# numbers folded, or the port's bus name
proc group_of {pin} {
    if {[get_property $pin is_port]} {
        return "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {[*]}]"
    }
    set name [get_full_name $pin]
    set inst [file dirname [string map {/ \x01} $name]]
    set inst [string map {\x01 /} [string range $name 0 [expr {[string last / $name] - 1}]]]
    set pin_name [string range $name [expr {[string last / $name] + 1}] end]
    set inst [regsub -all {\[[0-9]+\]} $inst {[*]}]
    set inst [regsub {\$_[A-Z0-9_]+$} $inst {}]
    set inst [regsub {_[0-9]+_$} $inst {}]
    return [list $inst $pin_name]
}

set period $::env(CLOCK_PERIOD_PS)
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set failing 0
set total 0.0
foreach path $paths {
    set slack [get_property $path slack]
    set start [lindex [group_of [get_property $path startpoint]] 0]
    set end   [group_of [get_property $path endpoint]]
    set key "[lindex $end 0] [lindex $end 1] <- $start"
    if {![info exists count($key)]} {
        set count($key) 0
        set worst($key) $slack
    }
    incr count($key)
    set worst($key) [expr {min($worst($key), $slack)}]
    incr failing
    set total [expr {$total + $slack}]
}

set out [open $::env(PATHS_REPORT) w]
puts $out "# path_classes: $::env(PATHS_ODB), $::env(PATHS_MODE) constraints, period $period ps, slow corner, parasitics $::env(PATHS_PARASITICS)"
puts $out [format "# %d failing endpoints in %d classes; WNS %.1f ps, TNS %.1f ps" $failing [array size count] \
    [expr {1e12 * [sta::worst_slack_cmd max]}] $total]
puts $out "# endpoints  worst_ps  capture (pin) <- launch"
foreach key [lsort -command {apply {{a b} {upvar #0 worst worst; expr {$worst($a) < $worst($b) ? -1 : 1}}}} [array names count]] {
    puts $out [format "%6d  %8.1f  %s" $count($key) $worst($key) $key]
}
close $out
puts "path_classes: $failing failing endpoints in [array size count] classes, report $::env(PATHS_REPORT)"
