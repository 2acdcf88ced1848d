# ==========================================================================
# abstract_lef.tcl  Abstract of a database, for the pin check
# ==========================================================================
# Environment: ABSTRACT_ODB (database), ABSTRACT_LEF (output)
foreach name {ABSTRACT_ODB ABSTRACT_LEF} {
    if {![info exists ::env($name)]} {
        error "abstract_lef: $name is not set"
    }
}
read_db $::env(ABSTRACT_ODB)
write_abstract_lef $::env(ABSTRACT_LEF)
