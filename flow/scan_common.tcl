# ==========================================================================
# scan_common.tcl  Procedures shared by the scan stitch and reorder
# ==========================================================================

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Net that the chain enters from a scan input, past a port buffer
proc chain_source {block port} {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
    }
    return $net
}
