# CLOCK
create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# The chains shift while the enable is held high.
set_case_analysis 1 [get_ports scan_en]

# LOADS
set_load 5.0 [all_outputs]

# PORT BUDGETS
# The top shifts its own registers on the same clock, so every port gets the
# same 40% share as at the top's shift ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set shift_inputs [all_inputs -no_clocks]
set shift_inputs [delete_from_list $shift_inputs [get_ports scan_en]]
set_input_delay {*}$outside -max 4000.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 4000.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views exist at the typical corner only, so they carry twice the
# on-chip variation margin of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
