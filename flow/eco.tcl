# ==========================================================================
# eco.tcl  Hold repair on the routed block
# ==========================================================================
# Run through ORFS 'make run' after detailed routing, in two parts:
# ECO_PART repair reads 5_route.odb and writes 5_4_eco_placed.odb, and
# ECO_PART route writes 5_4_eco.odb. ECO_HOLD_MARGIN, ECO_SETUP_MARGIN in ps.

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(ECO_PART) eq "repair"} {
    load_design 5_route.odb 5_route.sdc
} else {
    load_design 5_4_eco_placed.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set reports $::env(REPORTS_DIR)
set report [open [file join $reports 5_4_eco.rpt] [expr {$::env(ECO_PART) eq "repair" ? "w" : "a"}]]

# Extracted parasitics, read for each corner
proc extract_for_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Worst slacks, and the hold endpoints below the margin
proc slack_lines {report label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $report [format "%-7s %-5s setup %8.1f ps   hold %8.1f ps" $label $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
}

if {$::env(ECO_PART) eq "repair"} {
set spef [file join $::env(OBJECTS_DIR) 5_4_eco_before.spef]
extract_for_corners $spef
slack_lines $report before

set hold_margin $::env(ECO_HOLD_MARGIN)
foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $hold_margin]
    puts $report "before  $corner: [llength $paths] hold endpoints below $hold_margin ps"
    foreach path $paths {
        puts $report [format "  %8.1f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > [file join $reports 5_4_eco_hold_before.rpt]

# Cells as routed
remove_fillers
set masters [dict create]
set status [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

# Slew and hold repair at both corners. The reroute lengthens some nets,
# so slew and capacitance keep a 15% margin.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Only new and resized cells move
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name placement} $status {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $placement
    }
}
check_placement
global_connect

puts $report "changed cells: [llength $changed]"
set touched [dict create]
foreach inst $changed {
    set name [$inst getName]
    set old [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}]
    puts $report [format "  %-40s %-26s %s" $name $old [[$inst getMaster] getName]]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}

# New guides for the touched nets only
puts $report "nets with new guides: [dict size $touched]"
global_route -end_incremental
close $report
orfs_write_db [file join $::env(RESULTS_DIR) 5_4_eco_placed.odb]
exit
}

# A detailed route that keeps the other nets' wires piled up over a million
# violations in its first pass, so every net is routed again on its guides.
# Only the touched nets got new guides.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Filler and decap ahead of routing, since decap cells obstruct M1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc [file join $reports 5_4_eco_drc.rpt] -verbose 1 {*}$route_args

if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
set violations [detailed_route_num_drvs]
puts $report "router violations: $violations"
if {$violations != 0} {
    error "eco: $violations router violations"
}

# Extraction orders the wires again and drops the router's min-area
# patches, so the database is written first
orfs_write_db [file join $::env(RESULTS_DIR) 5_4_eco.odb]

# Figures after repair
set spef [file join $::env(OBJECTS_DIR) 5_4_eco_after.spef]
extract_for_corners $spef
slack_lines $report after
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > [file join $reports 5_4_eco_hold_after.rpt]
close $report
