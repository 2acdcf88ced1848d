# ==========================================================================
# change_file.tcl  Reader of a change file of eco/
# ==========================================================================
# Sourced by flow/metal_eco.tcl and scripts/check_spares.tcl. The line
# format is given in eco/rehearsal.chg.

# Change lines as {line kind instance pin net}
proc read_changes {path} {
    if {![file readable $path]} {
        error "metal: no change file $path"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set changes {}
    set number 0
    foreach line $lines {
        incr number
        set text [string trim [regsub {#.*$} $line {}]]
        if {$text eq ""} {
            continue
        }
        if {![regexp {^(connect|drive|move)\s+(\S+)/([^/\s]+)\s+(\S+)$} $text -> kind inst pin net]} {
            error "metal: [file tail $path] line $number not understood: $text"
        }
        lappend changes [list $number $kind $inst $pin $net]
    }
    if {[llength $changes] == 0} {
        error "metal: [file tail $path] holds no change"
    }
    return $changes
}
