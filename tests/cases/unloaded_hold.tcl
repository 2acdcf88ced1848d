# ==========================================================================
# unloaded_hold.tcl  Final copy with a hold buffer driving nothing
# ==========================================================================
# Bad input for scripts/hold_cells.tcl: one hold buffer's output net loses
# its loads, and the copy is written under build/tests.
read_db build/flow/results/asap7/abelia_fim/base/6_final.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        break
    }
}
foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
puts "unloaded_hold: [$inst getName] drives nothing"
file mkdir build/tests
write_db build/tests/unloaded_hold.odb
