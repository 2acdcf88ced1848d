# ==========================================================================
# check_vt.tcl  SLVT share of the cells in a database
# ==========================================================================
# Usage: openroad -exit -no_splash scripts/check_vt.tcl
# Environment: VT_ODB (database, default the final one), VT_LIMIT_PCT.
#
# Taps, fillers, decaps and macros are not logic and are left out.

set path build/flow/results/asap7/abelia_fim/base/6_final.odb
if {[info exists ::env(VT_ODB)]} {
    set path $::env(VT_ODB)
}
set limit 28.0
if {[info exists ::env(VT_LIMIT_PCT)]} {
    set limit $::env(VT_LIMIT_PCT)
}
if {![file isfile $path]} {
    puts "check_vt: FAIL $path is missing"
    exit 1
}
read_db $path

# Cells by flavour
set counts [dict create L 0 R 0 SL 0]
set other  {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
        lappend other $master
        continue
    }
    dict incr counts $flavor
}
if {[llength $other] > 0} {
    puts "check_vt: FAIL cells of no known flavour: [lsort -unique $other]"
    exit 1
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "check_vt: FAIL no cells in $path"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_vt: %d cells, LVT %d, RVT %d, SLVT %d (%.2f%%, limit %.1f%%)" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
if {$share > $limit} {
    puts "check_vt: FAIL SLVT share over the limit"
    exit 1
}
puts "check_vt: PASS"
