# ==========================================================================
# eco.tcl  Setup and hold repair on the routed block
# ==========================================================================
# Run through ORFS 'make run' in sessions of their own: ECO_PART extract,
# repair, and route or reroute. extract_parasitics orders the wires again
# and drops the router's min-area patches, so no database is written
# after it.

source $::env(SCRIPTS_DIR)/load.tcl

set part        $::env(ECO_PART)
set reports     $::env(REPORTS_DIR)
set before_spef [file join $::env(OBJECTS_DIR) 5_4_eco_before.spef]
set wires_file  [file join $::env(OBJECTS_DIR) 5_4_eco_wires.txt]
set nets_file   [file join $::env(OBJECTS_DIR) 5_4_eco_nets.txt]

# wire_signature and access_failures
source [file join [file dirname [info script]] route_common.tcl]

proc extract_for_corners {spef} {
    set ::extracted 1
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc write_eco_db {name} {
    if {[info exists ::extracted]} {
        error "eco: $name would be written after extraction"
    }
    orfs_write_db [file join $::env(RESULTS_DIR) $name]
}

proc slack_lines {report label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $report [format "%-7s %-5s setup %8.1f ps   hold %8.1f ps" $label $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
}


# ==========================================================================
# Extraction of the routed block
# ==========================================================================
if {$part eq "extract"} {
    load_design 5_route.odb 5_route.sdc

    set out [open $wires_file w]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            puts $out [list [$net getName] [wire_signature $net]]
        }
    }
    close $out

    extract_for_corners $before_spef
    exit
}

# ==========================================================================
# Slew, setup and hold repair
# ==========================================================================
if {$part eq "repair"} {
    load_design 5_route.odb 5_route.sdc
    set_propagated_clock [all_clocks]
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(FASTROUTE_TCL)
    source [file join [file dirname [info script]] global_route.tcl]
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    # Nets that the repair adds or changes are timed with the placement
    # estimate. Without one set up first, the resizer fell back to wire
    # load models (EST-0027), which the kit does not have, and timed them
    # with no wire. The extracted parasitics stand for every other net.
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $before_spef
    }

    set report [open [file join $reports 5_4_eco.rpt] w]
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
    set block [ord::get_db_block]
    set masters [dict create]
    set status  [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set status [$inst getName] [$inst getPlacementStatus]
    }

    # Register clock pins over the limit of clock_pins.tcl at slow get a
    # buffer beside the register: the tree builder hung a register 77 um
    # from its BUFx12f driver, which the clock-tree stage's placement
    # estimate does not show.
    global_route -start_incremental
    source [file join [file dirname [info script]] clock_pins.tcl]
    set dbu [$block getDbUnitsPerMicron]
    set clock_buffers 0
    foreach entry [slow_clock_pins $block] {
        lassign $entry inst slew
        set pin [get_pins [$inst getName]/CLK]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkslew_$clock_buffers -net_name clkslew_net_$clock_buffers
        puts $report [format "clock pin buffer: %s/CLK at %.1f ps" [$inst getName] $slew]
        incr clock_buffers
    }
    puts $report "clock pin buffers: $clock_buffers"

    # The new wires lengthen some nets, so slew and capacitance keep a
    # 15% margin
    repair_design -slew_margin 15 -cap_margin 15
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    slack_lines $report setup

    # Hold by endpoint class. Every endpoint is repaired to the data
    # margin, then the scan inputs alone to theirs, with the data, clock
    # gate and memory checks and the outputs taken out of that pass.
    repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    set scan_cells [get_lib_cells */SDFH*]
    set gate_cells [get_lib_cells */ICG*]
    set macros     [get_cells -filter "ref_name == fakeram_256x64"]
    if {[llength $scan_cells] == 0 || [llength $gate_cells] == 0 || [llength $macros] == 0} {
        error "eco: no scan flop, clock gate or memory for the scan inputs' hold pass"
    }
    set_disable_timing -from CLK -to D $scan_cells
    set_disable_timing -from CLK -to ENA $gate_cells
    set_disable_timing -from CLK -to SE $gate_cells
    set_disable_timing $macros
    set_false_path -hold -to [all_outputs]
    repair_timing -hold -hold_margin $::env(ECO_SCAN_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
    unset_disable_timing -from CLK -to D $scan_cells
    unset_disable_timing -from CLK -to ENA $gate_cells
    unset_disable_timing -from CLK -to SE $gate_cells
    unset_disable_timing $macros
    unset_path_exceptions -hold -to [all_outputs]
    slack_lines $report hold

    # Only new and resized cells move. A cell swapped to another threshold
    # voltage of the same kind keeps its place and its nets keep their
    # wires: the kit's L and SL views differ only in the implant layer, so
    # every pin is where it was. The flavours are the flow's (ASAP7_USE_VT).
    set suffixes {}
    foreach flavour $::env(ASAP7_USE_VT) {
        switch -- $flavour {
            LVT  { lappend suffixes L }
            SLVT { lappend suffixes SL }
            default { error "eco: no threshold swap test for the flavour $flavour" }
        }
    }
    set flavour_suffix "_ASAP7_75t_([join $suffixes |])\$"
    set changed {}
    set swapped {}
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            lappend changed $inst
            continue
        }
        set old [dict get $masters $name]
        if {$old ne $master} {
            if {![regexp $flavour_suffix $old] || ![regexp $flavour_suffix $master] ||
                [regsub $flavour_suffix $old {}] ne [regsub $flavour_suffix $master {}]} {
                lappend changed $inst
                continue
            }
            lappend swapped $inst
        }
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name placement} $status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $placement
        }
    }
    check_placement
    global_connect

    puts $report "threshold swaps, wires kept: [llength $swapped]"
    foreach inst $swapped {
        set name [$inst getName]
        puts $report [format "  %-40s %-26s %s" $name [dict get $masters $name] [[$inst getMaster] getName]]
    }

    # Nets on the changed cells lose their wires and get new guides
    puts $report "changed cells: [llength $changed]"
    set touched [dict create]
    foreach inst $changed {
        set name [$inst getName]
        set old [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}]
        puts $report [format "  %-40s %-26s %s" $name $old [[$inst getMaster] getName]]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    set out [open $nets_file w]
    puts $out [join [dict keys $touched] \n]
    close $out
    puts $report "touched nets: [dict size $touched]"
    close $report
    write_eco_db 5_4_eco_placed.odb
    exit
}

# ==========================================================================
# Routing of the touched nets
# ==========================================================================
# ECO_PART route keeps every other net's wires. When that route stops on a
# pin without an access point (DRT-1231), the Makefile runs ECO_PART repin1
# and then repin2 in fresh sessions: each destroys the wires of the nets
# at every such pin that the earlier attempts' logs name, and of the nets
# of the cells within 2 um of it, and routes again with the other wires
# kept. The last fall-back, ECO_PART reroute, routes every net again on
# its guides.
load_design 5_4_eco_placed.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block  [ord::get_db_block]
set report [open [file join $reports 5_4_eco.rpt] a]

if {[string match repin* $part]} {
    if {![regexp {^repin([1-9])$} $part -> this_attempt]} {
        error "eco: unknown part $part"
    }
    set pins [access_failures eco 5_4_eco $this_attempt]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set cleared {}
    foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for the pin $pin"
        }
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            set near [$other getBBox]
            if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin ||
                [$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend cleared [$net getName]
            }
        }
    }
    set cleared [lsort -unique $cleared]
    puts $report "route with kept wires stopped on [llength $pins] pins without access: [join $pins {, }]; $part destroyed the wires of [llength $cleared] nets at and around them"
    set channel [open $nets_file a]
    foreach name $cleared {
        puts $channel $name
    }
    close $channel
}

if {$part eq "reroute"} {
    puts $report "route with kept wires failed, every signal net routed again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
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
set start [clock seconds]
detailed_route -output_drc [file join $reports 5_4_eco_drc.rpt] -verbose 1 {*}$route_args
puts $report "detailed route: [expr {[clock seconds] - $start}] s"

if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
set violations [detailed_route_num_drvs]
puts $report "router violations: $violations"
if {$violations != 0} {
    error "eco: $violations router violations"
}
write_eco_db 5_4_eco.odb

# ==========================================================================
# Wires against the routed block
# ==========================================================================
set channel [open $nets_file]
set rerouted [lsort -unique [split [string trim [read $channel]] \n]]
close $channel
puts $report "rerouted nets: [llength $rerouted]"
foreach name $rerouted {
    puts $report "  $name"
}

if {$part eq "route" || [string match repin* $part]} {
    set routed [dict create]
    set channel [open $wires_file]
    while {[gets $channel line] >= 0} {
        dict set routed {*}$line
    }
    close $channel

    foreach name $rerouted {
        dict unset routed $name
    }
    set kept    0
    set changed {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || ![dict exists $routed $name]} {
            continue
        }
        if {[wire_signature $net] eq [dict get $routed $name]} {
            incr kept
        } else {
            lappend changed $name
        }
    }
    puts $report "other nets: $kept with the wires of 5_route.odb, [llength $changed] changed by the router's repair"
    foreach name $changed {
        puts $report "  $name"
    }
}

# ==========================================================================
# Figures after repair
# ==========================================================================
extract_for_corners [file join $::env(OBJECTS_DIR) 5_4_eco_after.spef]
slack_lines $report after
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > [file join $reports 5_4_eco_hold_after.rpt]
close $report
