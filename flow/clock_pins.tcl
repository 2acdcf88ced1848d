# ==========================================================================
# clock_pins.tcl  Register clock pins over the clock pin slew limit
# ==========================================================================
# Sourced by cts_repair.tcl and eco.tcl. Sign-off holds clock pins to 60 ps
# at the typical corner; both stages look for register clock pins over
# that at the slow corner, where slews are larger, and mend them in their
# own way: the clock-tree stage upsizes the driver, the ECO stage puts a
# buffer beside the register.

set ::clock_pin_slew_limit 60

# Scan flops whose clock pin is over the limit, each as {instance slew}
proc slow_clock_pins {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
            continue
        }
        set slew [get_property [get_pins [$inst getName]/CLK] slew_max_rise]
        if {$slew > $::clock_pin_slew_limit} {
            lappend found [list $inst $slew]
        }
    }
    return $found
}
