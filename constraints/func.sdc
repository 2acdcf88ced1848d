# ==========================================================================
# func.sdc  Functional mode constraints of the Abelia-FIM slice
# ==========================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ==========================================================================
# Clock clk
# ==========================================================================
# Two grades: 1,000 ps (1,000 MHz) and 952 ps (1,050 MHz), on one layout.
# The flow closes at 952 ps and sign-off times each grade with its own
# period (specification, Clocks). CLOCK_PERIOD_PS comes from flow/config.mk
# in the flow and from each mode's vars in sign-off.
if {![info exists ::env(CLOCK_PERIOD_PS)]} {
    error "func.sdc: CLOCK_PERIOD_PS is not set"
}
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Mode
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Scan shift is off in functional operation. The flow sets SCAN_ENABLE_FREE
    # and leaves the enable free, so that the shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The flow's repair sees only what sign-off times. Paths from scan_en
    # have no setup check in the flow: in the functional mode sign-off holds
    # scan_en at 0 (above), so these paths do not exist there, and the shift
    # mode (constraints/shift.sdc) times them at 10,000 ps. Without this the
    # flow repairs scan_en into every clock gate's test enable against a
    # 400 ps input delay, -19.8 ps at 1,000 ps. Hold from scan_en and every
    # shift path (Q to SI) stay timed, so hold repair still covers shift.
    set_false_path -setup -from [get_ports scan_en]
}

# ==========================================================================
# Interfaces
# ==========================================================================
# West edge: host interface
set west_inputs  [get_ports {rst_n req_valid req_data[*] scan_en scan_in[*]}]
set west_outputs [get_ports {req_ready}]

# East edge: DRAM-side fabric
set east_inputs  [get_ports {flush_ready}]
set east_outputs [get_ports {result_valid result_data[*] flush_valid flush_data[*] flush_last flush_address[*] scan_out[*]}]

# Drivers and loads
if {![info exists ::env(PORT_LOADS_FREE)]} {
    # Port drive and load belong to the top. The hand-off timing models are
    # written with PORT_LOADS_FREE set, since they would enter every arc.
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 4 [concat $west_outputs $west_inputs]
    set_load 8 [concat $east_outputs $east_inputs]
}

# ==========================================================================
# On-chip variation
# ==========================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ==========================================================================
# Port budgets from the mean clock arrival
# ==========================================================================
set outside [at_mean_arrival clk]

# West edge
set_input_delay  {*}$outside -min 0   $west_inputs
set_input_delay  {*}$outside -max 400 $west_inputs
set_output_delay {*}$outside -min 0   $west_outputs
set_output_delay {*}$outside -max 400 $west_outputs

# East edge
set_input_delay  {*}$outside -min 0   $east_inputs
set_input_delay  {*}$outside -max 450 $east_inputs
set_output_delay {*}$outside -min 0   $east_outputs
set_output_delay {*}$outside -max 450 $east_outputs
