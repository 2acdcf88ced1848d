# ==========================================================================
# views.tcl  Hand-off timing model of one corner, or abstract and netlist
# ==========================================================================
# Run through ORFS 'make run' with CORNERS set to one corner, so that the
# session holds that corner alone. With several corners loaded the fast
# model gets the slow clock-to-output, which hides hold at the top.
# Environment: VIEWS_DIR (output folder), VIEWS_PART (model or abstract).

# The final SDC would bring port drive and load back, so the database is
# read without it
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) 6_final.odb]

set out $::env(VIEWS_DIR)
file mkdir $out

if {$::env(VIEWS_PART) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers [file join $out abelia_fim.lef]
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $out abelia_fim.v]
    exit
}

# Functional mode, clocks as built, parasitics after the constraints
set corner $::env(CORNERS)
set views_sdc $::env(FUNCTIONAL_SDC)
source [file join [file dirname [info script]] views_sdc.tcl]
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]

write_timing_model -library_name abelia_fim_$corner -cell_name abelia_fim \
    [file join $out abelia_fim_$corner.lib]
