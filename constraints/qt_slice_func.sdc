# CLOCK
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 26.7 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is timed in its own mode, so the shift enable is held off here.
set_case_analysis 0 [get_ports scan_en]
# With the enable off the chain inputs reach no register, so they are held too.
set_case_analysis 0 [get_ports scan_in*]

# LOADS
set_load 5.0 [all_outputs]

# PORT BUDGETS
# The top launches every slice input from a register and captures every slice
# output in one, so each port has a whole cycle split across the boundary. The
# top's share is 40% (355.6 ps), which covers its clock-to-output or setup and
# the wire across a 12 um channel, and the slice keeps 60% (533.3 ps) for its
# own logic behind the pin. The scan outputs keep the share too, because the
# last flop of a chain drives its output in either mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set slice_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en scan_in*}]]
set_input_delay {*}$outside -max 355.556 $slice_inputs
set_input_delay {*}$outside -min 0.0 $slice_inputs
set_output_delay {*}$outside -max 355.556 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views exist at the typical corner only, so they carry twice the
# on-chip variation margin of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
