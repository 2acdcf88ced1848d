# ==========================================================================
# check_scan_en.tcl  Paths from scan_en in the shift mode, one corner
# ==========================================================================
# Usage: SCAN_EN_CORNER=slow sta -no_splash -exit scripts/check_scan_en.tcl
# Environment: SCAN_EN_CORNER (slow or fast), SCAN_EN_RESULTS (flow results,
# default those of the base variant), SCAN_EN_SDC (shift constraints,
# default constraints/shift.sdc).
#
# The shift mode is the one mode that times scan_en (specification,
# section 8). The check holds that the SE pin of every scan flip-flop and
# every clock gate's test enable is an endpoint of a timed path from
# scan_en, for setup and for hold, that no other pin is, and that each of
# those paths is met. It reads the flow's final netlist and SPEF, as check_views does,
# and prints the worst slack and its endpoint.

set corner ""
if {[info exists ::env(SCAN_EN_CORNER)]} {
    set corner $::env(SCAN_EN_CORNER)
}
if {$corner ni {slow fast}} {
    puts "check_scan_en: FAIL SCAN_EN_CORNER is '$corner', not slow or fast"
    exit 1
}
set results build/flow/results/asap7/abelia_fim/base
if {[info exists ::env(SCAN_EN_RESULTS)]} {
    set results $::env(SCAN_EN_RESULTS)
}
set sdc constraints/shift.sdc
if {[info exists ::env(SCAN_EN_SDC)]} {
    set sdc $::env(SCAN_EN_SDC)
}
set platform build/platform/asap7
set netlist  $results/6_final.v
set spef     $results/6_final.spef

foreach path [list $netlist $spef $sdc] {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "check_scan_en: FAIL $corner: $path is missing or empty"
        exit 1
    }
}

# ==========================================================================
# Routed block at the corner, shift mode
# ==========================================================================
source [file join [file dirname [info script]] routed_block.tcl]
read_routed_block check_scan_en $corner $platform $netlist

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Parasitics last, since a load set after them is timed wrongly
read_spef $spef

# ==========================================================================
# Enable pins
# ==========================================================================
# The SE pin of every SDFH scan flip-flop and of every ICG clock gate, read
# from the netlist, so that a constant on scan_en cannot hide one
set enables [dict create]
set counts [dict create scan 0 gate 0]
foreach {kind pattern} {scan SDFH* gate ICG*} {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
        if {[llength $pin] != 1} {
            puts "check_scan_en: FAIL $corner: [get_full_name $cell] has no SE pin"
            exit 1
        }
        dict set enables [get_full_name $pin] 1
        dict incr counts $kind
    }
}
if {[dict get $counts scan] == 0} {
    puts "check_scan_en: FAIL $corner: the netlist holds no scan flip-flop"
    exit 1
}

# ==========================================================================
# Paths from scan_en
# ==========================================================================
set misses 0
set summary {}
foreach {side kind} {max setup min hold} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed [dict create]
    set worst ""
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        dict set timed $pin 1
        if {![dict exists $enables $pin]} {
            puts "check_scan_en: FAIL $corner $kind: path from scan_en ends at $pin, no enable pin"
            incr misses
        }
        set slack [$end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
        if {$slack < 0} {
            puts [format "check_scan_en: FAIL %s %s at %s: slack %.1f ps" $corner $kind $pin [expr {$slack * 1e12}]]
            incr misses
        }
    }
    set untimed [lmap pin [dict keys $enables] { if {[dict exists $timed $pin]} continue; set pin }]
    if {[llength $untimed]} {
        puts "check_scan_en: FAIL $corner $kind: [llength $untimed] of [dict size $enables] enable pins have no\
            timed path from scan_en, first [lindex $untimed 0]"
        incr misses
    }
    if {$worst eq ""} {
        puts "check_scan_en: FAIL $corner $kind: no timed path from scan_en"
        incr misses
        continue
    }
    lappend summary [format "%s %d endpoints, worst %.1f ps at %s" $kind [llength $ends] \
        [expr {[lindex $worst 0] * 1e12}] [lindex $worst 1]]
}

if {[llength $summary] == 0} {
    set summary [list "no timed path"]
}
set result [expr {$misses ? "FAIL ($misses findings)" : "PASS"}]
puts "check_scan_en: $corner shift: [dict get $counts scan] scan flip-flop and [dict get $counts gate]\
    clock gate enables; [join $summary {; }]; $result"
if {$misses} {
    exit 1
}
