# ==========================================================================
# layout_boxes.tcl  Outline, cell, macro and pin boxes of a database
# ==========================================================================
# Usage: DB=placed.odb BOXES=boxes.txt openroad -exit -no_splash scripts/layout_boxes.tcl
# One line a box: kind (D die, K core, C cell, F flop, M macro, P pin) and
# its corners in database units. scripts/layout_picture.py draws them.

read_db $::env(DB)
set block [ord::get_db_block]
set out   [open $::env(BOXES) w]

# Outline
set die  [$block getDieArea]
set core [$block getCoreArea]
puts $out "D [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "K [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Instances
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match TAPCELL* $name]} {
        continue
    }
    if {[$master isBlock]} {
        set kind M
    } elseif {[string match SDFH* $name]} {
        set kind F
    } else {
        set kind C
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal pins
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        puts $out "P [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
