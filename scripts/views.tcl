# ==========================================================================
# views.tcl  Hand-off timing model of one corner, or abstract and netlist
# ==========================================================================
# Run through ORFS 'make run' with CORNERS set to one corner, so that the
# session holds that corner alone. With several corners loaded the fast
# model gets the slow clock-to-output, which hides hold at the top.
# Environment: VIEWS_DIR (output folder), VIEWS_PART (model or abstract).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set out $::env(VIEWS_DIR)
file mkdir $out

if {$::env(VIEWS_PART) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers [file join $out abelia_fim.lef]
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $out abelia_fim.v]
    exit
}

# Functional mode, clocks as built
set corner $::env(CORNERS)
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# The clock port's driving cell would enter every arc of the model
set_drive 0 [get_ports clk]

write_timing_model -library_name abelia_fim_$corner -cell_name abelia_fim \
    [file join $out abelia_fim_$corner.lib]
