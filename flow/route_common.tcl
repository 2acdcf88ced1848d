# ==========================================================================
# route_common.tcl  Procedures of the routes that keep other nets' wires
# ==========================================================================
# Sourced by flow/eco.tcl and flow/metal_eco.tcl, which compare wires by
# their stored data and, after a route that stopped on a pin without an
# access point (DRT-1231), read the failed routes' logs for those pins.

package require sha256

# Wire data of a net, as stored
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return [sha2::sha256 [join $data ,]]
}

# Pins named by DRT-1231 in the logs of the route session (STEM_route.log)
# and of the repin sessions before attempt ATTEMPT (STEM_repinN.log),
# sorted, once each. STAGE heads the error messages. A missing log, or
# logs that name no pin, stop the session.
proc access_failures {stage stem attempt} {
    set logs [list [file join $::env(LOG_DIR) ${stem}_route.log]]
    for {set earlier 1} {$earlier < $attempt} {incr earlier} {
        lappend logs [file join $::env(LOG_DIR) ${stem}_repin$earlier.log]
    }
    set pins {}
    foreach log $logs {
        if {![file exists $log]} {
            error "$stage: repin$attempt needs the log $log"
        }
        set channel [open $log]
        foreach line [split [read $channel] \n] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                lappend pins $pin
            }
        }
        close $channel
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
        error "$stage: the failed routes' logs name no pin without an access point"
    }
    return $pins
}
