# ==========================================================================
# cts_repair.tcl  Memories on the register tree, constraints, repair
# ==========================================================================
# Sourced as POST_CTS_TCL, with SKIP_CTS_REPAIR_TIMING = 1. The port budgets
# of the functional constraints count from the mean clock arrival, so the
# SDC is read again once the tree exists and before timing repair.

set block [ord::get_db_block]

# ==========================================================================
# Memory clock pins on the register tree
# ==========================================================================
# Each memory joins the leaf net nearest its clock pin among the leaves of
# the tree under its original net, so that it gets the registers' latency.
foreach entry $::memory_clock_pins {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set pin  [$inst findITerm clk]
    lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y

    # Leaf nets: clock nets that reach register clock pins
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
        utl::error FLW 42 "cts_repair: clock net $net_name of $inst_name is gone"
    }
    set queue [list $root]
    set best_net  NULL
    set best_span 0
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[regexp {^SDFH} $master]} {
                incr registers
            }
        }
        if {$registers == 0} {
            continue
        }
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
            continue
        }
        lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
        set span [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$best_net eq "NULL" || $span < $best_span} {
            set best_net  $net
            set best_span $span
        }
    }
    if {$best_net eq "NULL"} {
        utl::error FLW 41 "cts_repair: no register leaf under $net_name for $inst_name"
    }
    $pin connect $best_net
    puts [format "cts_repair: %-40s on %-32s %.1f um from its driver" \
        $inst_name [$best_net getName] [expr {double($best_span) / [$block getDbUnitsPerMicron]}]]
}

# ==========================================================================
# Constraints after the tree
# ==========================================================================
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# ==========================================================================
# Scan chains by clock leaf
# ==========================================================================
source [file join [file dirname [info script]] scan_reorder.tcl]

# ==========================================================================
# Clock pin slew
# ==========================================================================
# The last level of a gated subtree drives its registers straight from a
# BUFx8, and a long one reached 73 ps at slow and 60.5 ps at typical. Such
# drivers are upsized while any of their clock pins is over the limit of
# clock_pins.tcl at slow.
source [file join [file dirname [info script]] clock_pins.tcl]
set upsized 0
foreach entry [slow_clock_pins $block] {
    set inst [lindex $entry 0]
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "BUFx8_ASAP7_75t_L"} {
        replace_cell [$driver getName] BUFx12f_ASAP7_75t_L
        incr upsized
    }
}
estimate_parasitics -placement
puts "cts_repair: $upsized clock drivers upsized for clock pin slew"

# ==========================================================================
# Setup and hold repair, slow and fast corners together
# ==========================================================================
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stage 4_cts
source [file join [file dirname [info script]] stage_report.tcl]
