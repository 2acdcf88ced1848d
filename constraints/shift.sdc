# ==========================================================================
# shift.sdc  Scan shift constraints of the Abelia-FIM slice
# ==========================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ==========================================================================
# Clock clk
# ==========================================================================
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# scan_en is not held here. It switches in this mode, between the shift
# cycles and the capture cycle, so its paths to the SE pin of every scan
# flip-flop and to every clock gate's test enable are timed like any
# input, against the 40% budget below. This is the one mode that times
# them: the functional mode holds scan_en at 0 (constraints/func.sdc).

# ==========================================================================
# Interfaces
# ==========================================================================
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [concat $outputs $inputs]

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
# Port budgets, 40% of the period, from the mean clock arrival
# ==========================================================================
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -min 0    $inputs
set_input_delay  {*}$outside -max 4000 $inputs
set_output_delay {*}$outside -min 0    $outputs
set_output_delay {*}$outside -max 4000 $outputs
