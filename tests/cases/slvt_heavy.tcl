# ==========================================================================
# slvt_heavy.tcl  Placed copy with a third of its cells in SLVT
# ==========================================================================
# Bad input for scripts/check_vt.tcl: every third logic cell that has an
# SLVT twin is swapped to it, and the copy is written under build/tests.
# The spare cells are dont_touch and keep their masters.
read_db build/flow/results/asap7/abelia_fim/base/3_place.odb
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        continue
    }
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [incr index] % 3 != 0} {
        continue
    }
    $inst swapMaster $twin
    incr swapped
}
puts "slvt_heavy: $swapped cells swapped to SLVT"
file mkdir build/tests
write_db build/tests/slvt_heavy.odb
