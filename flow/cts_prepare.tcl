# ==========================================================================
# cts_prepare.tcl  Clock wire estimate and memory clock pins taken off
# ==========================================================================
# Sourced as PRE_CTS_TCL. The tree builder puts memories on a macro tree of
# their own, clocked well before the registers, while the probe and merge
# loops run between macros and flops. The memory clock pins are therefore
# disconnected here and hung on the register tree by cts_repair.tcl.

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Memory clock pins
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 40 "cts_prepare: [$inst getName] has no clock net"
    }
    lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}

puts "cts_prepare: [llength $::memory_clock_pins] memory clock pins taken off the tree"
