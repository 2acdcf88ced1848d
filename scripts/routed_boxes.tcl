# ==========================================================================
# routed_boxes.tcl  Outline, row, cell and macro boxes for the picture
# ==========================================================================
# Usage: DB=6_final.odb BOXES=boxes.txt openroad -exit -no_splash scripts/routed_boxes.tcl
# One line a box in database units: kind, then for a macro its instance
# name, then the corners. Kinds: die, core, row, cell (logic only), spare
# (a cell of a spare cluster), macro and pins (the box of a macro's signal
# pins). scripts/routed_picture.py draws them.

read_db $::env(DB)
set block [ord::get_db_block]
set out   [open $::env(BOXES) w]

proc corners {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Outline
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [corners [$block getDieArea]]"
puts $out "core [corners [$block getCoreArea]]"

foreach row [$block getRows] {
    puts $out "row [corners [$row getBBox]]"
}

# Instances
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set name [$inst getName]
        puts $out "macro $name [corners [$inst getBBox]]"

        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        puts $out "pins $name [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]"
    } elseif {[string match spare_* [$inst getName]]} {
        puts $out "spare [corners [$inst getBBox]]"
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        puts $out "cell [corners [$inst getBBox]]"
    }
}

close $out
