# ==========================================================================
# open_spare.tcl  Placed copy with one spare gate input left open
# ==========================================================================
# Bad input for scripts/check_spares.tcl: input A of spare_3_nand0 leaves
# its tie, and the copy is written under build/tests.
read_db build/flow/results/asap7/abelia_fim/base/3_place.odb
set inst [[ord::get_db_block] findInst spare_3_nand0]
if {$inst eq "NULL"} {
    error "open_spare: no spare_3_nand0 in the placed database"
}
$inst setDoNotTouch 0
[$inst findITerm A] disconnect
$inst setDoNotTouch 1
puts "open_spare: spare_3_nand0/A is open"
file mkdir build/tests
write_db build/tests/open_spare.odb
