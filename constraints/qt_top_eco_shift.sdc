# CLOCKS
create_clock -name clk -period 10000.0 [get_ports clk]
create_clock -name qclk -period 10000.0 [get_ports qclk]
set_clock_uncertainty -setup 300.0 [get_clocks {clk qclk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk qclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# The chains shift while the enable is held high.
set_case_analysis 1 [get_ports scan_en]

# LOADS
set_load 5.0 [all_outputs]

# PORT BUDGETS
# Every port is held to 40% of the shift period on the clock of its domain.
# Chain 11 and the query port belong to qclk, all other ports to clk.
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set query_clock [at_mean_arrival qclk]
set query_inputs [get_ports {q_req_valid q_req_index* q_resp_ready scan_in[11]}]
set query_outputs [get_ports {q_req_ready q_resp_valid q_resp_index* q_resp_data* scan_out[11]}]
set main_inputs [all_inputs -no_clocks]
set main_inputs [delete_from_list $main_inputs [get_ports {scan_en rst_n qrst_n}]]
set main_inputs [delete_from_list $main_inputs $query_inputs]
set main_outputs [delete_from_list [all_outputs] $query_outputs]
set_input_delay {*}$main_clock -max 4000.0 $main_inputs
set_input_delay {*}$main_clock -min 0.0 $main_inputs
set_output_delay {*}$main_clock -max 4000.0 $main_outputs
set_output_delay {*}$main_clock -min 0.0 $main_outputs
set_input_delay {*}$query_clock -max 4000.0 $query_inputs
set_input_delay {*}$query_clock -min 0.0 $query_inputs
set_output_delay {*}$query_clock -max 4000.0 $query_outputs
set_output_delay {*}$query_clock -min 0.0 $query_outputs

# CLOCK CROSSINGS
# Query FIFO pointers and stop levels reach qclk only through two-register
# synchronizers, so the bound keeps a Gray word within one clk period.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks qclk]
# Hold has no meaning between the unrelated clocks once the bound holds.
set_false_path -hold -from [get_clocks clk] -to [get_clocks qclk]
# The same synchronizers in the other direction, bounded alike.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks qclk] -to [get_clocks clk]
# Hold has no meaning between the unrelated clocks once the bound holds.
set_false_path -hold -from [get_clocks qclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# Each reset pin is referred to its own clock, so that no input is left
# without a delay, and the bound below takes the place of a budget.
set_input_delay {*}$main_clock 0.0 [get_ports rst_n]
set_input_delay {*}$query_clock 0.0 [get_ports qrst_n]
# The reset pins reach reset synchronizers only, so they get a bound in place
# of a budget.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_n qrst_n}]
# The reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n qrst_n}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views exist at the typical corner only, so they carry twice the
# on-chip variation margin of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
