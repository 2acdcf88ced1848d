# ==========================================================================
# clock_figures.tcl  Insertion delay and output arrival spread of one corner
# ==========================================================================
# Run through ORFS 'make run' with CORNERS set to one corner. Reads the
# final database and SPEF with the functional constraints (scan_en at 0,
# clocks as built) and writes CLOCK_FIGURES_REPORT: the clock arrival at
# every register and macro clock pin, midway between early and late as
# the port budgets count it (mean, least, most), and how far an output's
# derated early arrival lies before its late arrival without derates,
# which the Liberty view's only clock-to-output arc carries: a top that
# times hold with the view must allow that much.
foreach name {CLOCK_FIGURES_REPORT} {
    if {![info exists ::env($name)]} {
        error "clock_figures: $name is not set"
    }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 6_final.odb]
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
        continue
    }
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
foreach pin [get_pins -hierarchical */clk] {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
if {[llength $arrivals] == 0} {
    error "clock_figures: no clock pins found"
}
set sum 0.0
foreach value $arrivals {
    set sum [expr {$sum + $value}]
}
set out [open $::env(CLOCK_FIGURES_REPORT) w]
puts $out [format "%s clock pins %d  mean %.1f ps  least %.1f ps  most %.1f ps" $corner [llength $arrivals] \
    [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Outputs: the early arrival at each output's driver with the SDC's
# derates, as sign-off times hold, against the late arrival without
# derates, as write_timing_model writes the clock-to-output arc. The
# driver is the port buffer's output, a few um from the pin.
proc output_drivers {} {
    set drivers {}
    foreach port [get_ports -filter "direction == output"] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [get_full_name $port] [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $drivers
}
set drivers [output_drivers]
set early {}
dict for {port driver} $drivers {
    foreach edge {rise fall} {
        dict set early $port $edge [get_property $driver arrival_min_$edge]
    }
}
unset_timing_derate
set widest -1e9
set widest_port ""
set outputs 0
dict for {port driver} $drivers {
    foreach edge {rise fall} {
        set late [get_property $driver arrival_max_$edge]
        set first [dict get $early $port $edge]
        if {$late eq "" || $first eq ""} {
            continue
        }
        if {$late - $first > $widest} {
            set widest [expr {$late - $first}]
            set widest_port $port
        }
    }
    incr outputs
}
if {$outputs == 0} {
    error "clock_figures: no output arrival found"
}
puts $out [format "%s outputs %d: derated early arrival up to %.1f ps before the late one without derates (%s)" $corner $outputs $widest $widest_port]
close $out
