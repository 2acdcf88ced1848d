# ==========================================================================
# check_views_lib.tcl  Timing model of one corner against the routed block
# ==========================================================================
# Usage: VIEWS_CORNER=slow sta -no_splash -exit scripts/check_views_lib.tcl
# One corner a session, as the models are written.
# Environment: VIEWS_CORNER (slow or fast), VIEWS_DIR (hand-off views,
# default build/views), VIEWS_SLOW_LIB and VIEWS_FAST_LIB (a model to read
# in place of the one in VIEWS_DIR), VIEWS_RESULTS (flow results, default
# those of the base variant).

set corner ""
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
}
if {$corner ni {slow fast}} {
    puts "check_views: FAIL VIEWS_CORNER is '$corner', not slow or fast"
    exit 1
}
set views build/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}
set model $views/abelia_fim_$corner.lib
if {[info exists ::env(VIEWS_[string toupper $corner]_LIB)]} {
    set model $::env(VIEWS_[string toupper $corner]_LIB)
}
set results build/flow/results/asap7/abelia_fim/base
if {[info exists ::env(VIEWS_RESULTS)]} {
    set results $::env(VIEWS_RESULTS)
}
set platform build/platform/asap7
set netlist  $results/6_final.v
set spef     $results/6_final.spef

set misses 0
proc miss {message} {
    global corner misses
    puts "check_views: FAIL $corner $message"
    incr misses
}

# Model, routed block and constraints
foreach path [list $model $netlist $spef constraints/func.sdc scripts/check_views_top.v] {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "check_views: FAIL $corner: $path is missing or empty"
        exit 1
    }
}

# ==========================================================================
# Routed block at the corner
# ==========================================================================
source [file join [file dirname [info script]] routed_block.tcl]
read_routed_block check_views $corner $platform $netlist

# Constraints as the models are written
set views_sdc constraints/func.sdc
source scripts/views_sdc.tcl

# write_timing_model times the block with the derates off and leaves OCV
# to the top, so the block is timed without them here too.
unset_timing_derate

# Parasitics last, since a load set after them is timed wrongly
read_spef $spef

# ==========================================================================
# The block's own figures, in ps
# ==========================================================================
# As write_timing_model forms them on each port's worst path: setup is the
# data delay less the capture clock latency plus the setup time, hold the
# reverse, and clock-to-output the arrival after the rising edge.

# Netlist ports
set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}

# Setup and hold at the inputs
set figures [dict create]
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
        continue
    }
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1] {
            set kind [dict get {max setup min hold} [$end min_max]]
            if {![$end is_check]} {
                miss "$name $kind $edge: worst path ends at [get_full_name [$end pin]], no timing check"
                continue
            }
            set data    [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            set latency [$end target_clk_delay]
            if {$kind eq "setup"} {
                set figure [expr {$data - $latency + [$end margin]}]
            } else {
                set figure [expr {$latency - $data + [$end margin]}]
            }
            dict set figures [list $name $kind $edge] [expr {$figure * 1e12}]
        }
    }
}

# Clock-to-output, late and early
set early [dict create]
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} {
            continue
        }
        dict set figures [list $name clock-to-output $edge] [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
        set ends [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1]
        dict set early [list $name $edge] [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
    }
}

# ==========================================================================
# Timing model
# ==========================================================================
# Read cleanly, one cell
sta::redirect_string_begin
set failed [catch {read_liberty $model} message]
set warnings [string trim [sta::redirect_string_end]]
if {$failed || $warnings ne ""} {
    puts "check_views: FAIL $corner: $model is not read cleanly: [expr {$failed ? $message : $warnings}]"
    exit 1
}
set library abelia_fim_$corner
set cell [get_lib_cells -quiet $library/abelia_fim]
if {[llength $cell] != 1} {
    puts "check_views: FAIL $corner: $model holds no cell $library/abelia_fim"
    exit 1
}

# Pins of the model
set pins [dict create]
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            dict set pins [$member name] [sta::liberty_port_direction $member]
        }
        $members finish
    } else {
        dict set pins [$port name] [sta::liberty_port_direction $port]
    }
}
$iterator finish

# Pins against the ports; supplies are in no netlist
set supplies {VDD VSS}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        miss "$name: port of the netlist, no pin of the model"
    } elseif {[dict get $pins $name] ne $direction} {
        miss "$name: [dict get $pins $name] in the model, $direction in the netlist"
    }
}
dict for {name direction} $pins {
    if {![dict exists $ports $name] && $name ni $supplies} {
        miss "$name: pin of the model, no port of the netlist"
    }
}

# Model on an empty top
read_verilog scripts/check_views_top.v
link_design check_views_top
make_instance view $library/abelia_fim
foreach pin [get_pins view/*] {
    set net [string range [get_full_name $pin] 5 end]
    make_net $net
    connect_pin $net $pin
}
make_port clk input
connect_pin clk clk
create_clock -name clk -period 1000 [get_ports clk]

# Arcs as the timer reads them
proc model_arcs {} {
    set arcs [dict create]
    foreach edge [join [get_timing_edges -of_objects [get_cells view]]] {
        set role [$edge role]
        if {$role in {"min clock tree path" "max clock tree path"}} {
            continue
        }
        set kind [dict get {setup setup hold hold "Reg Clk to Q" clock-to-output} $role]
        set from [get_full_name [$edge from_pin]]
        set to   [string range [get_full_name [$edge to_pin]] 5 end]
        foreach arc [$edge timing_arcs] {
            if {$from ne "view/clk" || [$arc from_edge_name] ne "rise"} {
                error "arc $from [$arc from_edge_name] to $to is not from the rising clock"
            }
            dict set arcs [list $to $kind [$arc to_edge_name]] [expr {[lindex [$edge arc_delays $arc] 0] * 1e12}]
        }
    }
    return $arcs
}
if {[catch {model_arcs} arcs]} {
    puts "check_views: FAIL $corner: $model has an arc of no known kind: [string range $arcs 0 200]"
    exit 1
}

# ==========================================================================
# Arcs against the block
# ==========================================================================
# write_timing_model takes every arc from this same timing. A setup or hold
# arc is the block's figure in five decimals, and a clock-to-output table
# is the output buffer's delay row shifted so that it gives the block's
# delay at the pin's own capacitance, which is where it is read here. What
# remains is OpenSTA's single-precision time (about 1e-4 ps a step at
# 1 ns) and the four-decimal pin capacitance times the table's slope
# (under 1e-3 ps).
set tolerance 0.01

# Each arc against its figure
set largest [dict create setup 0.0 hold 0.0 clock-to-output 0.0]
set counts  [dict create setup 0 hold 0 clock-to-output 0]
foreach key [lsort -unique [concat [dict keys $figures] [dict keys $arcs]]] {
    lassign $key name kind edge
    if {![dict exists $arcs $key]} {
        miss "$name $kind $edge: no arc, where the block has a timed path"
        continue
    }
    if {![dict exists $figures $key]} {
        miss [format "%s %s %s: arc %.4f ps, where the block has no timed path" $name $kind $edge [dict get $arcs $key]]
        continue
    }
    set difference [expr {[dict get $arcs $key] - [dict get $figures $key]}]
    dict incr counts $kind
    if {abs($difference) > abs([dict get $largest $kind])} {
        dict set largest $kind $difference
    }
    if {abs($difference) > $tolerance} {
        miss [format "%s %s %s: arc %.4f ps, block %.4f ps" $name $kind $edge [dict get $arcs $key] [dict get $figures $key]]
    }
}

# ==========================================================================
# What the model leaves to the top
# ==========================================================================
# The model has no early clock-to-output
set early_by 0.0
dict for {key arc} $arcs {
    lassign $key name kind edge
    if {$kind eq "clock-to-output" && [dict exists $early [list $name $edge]]} {
        set early_by [expr {max($early_by, $arc - [dict get $early [list $name $edge]])}]
    }
}
puts [format "check_views: %s: note: the block's early clock-to-output is up to %.1f ps below the model's" \
    $corner $early_by]

set result [expr {$misses ? "FAIL ($misses findings)" : "PASS"}]
set spread {}
foreach kind {setup hold clock-to-output} {
    lappend spread [format "%d %s arcs %.4f ps" [dict get $counts $kind] $kind [expr {abs([dict get $largest $kind])}]]
}
puts "check_views: $corner: [dict size $pins] pins; largest difference over [join $spread {, }]\
    (tolerance $tolerance ps); $result"

if {$misses} {
    exit 1
}
