# CLOCKS
create_clock -name clk -period 888.889 [get_ports clk]
create_clock -name qclk -period 1250.0 [get_ports qclk]
set_clock_uncertainty -setup 26.7 [get_clocks clk]
set_clock_uncertainty -setup 37.5 [get_clocks qclk]
set_clock_uncertainty -hold 8.0 [get_clocks {clk qclk}]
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

# INGRESS
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ingress_inputs [get_ports {in_valid in_data* in_word_valid* in_header*}]
set_input_delay {*}$main_clock -max 577.778 $ingress_inputs
set_input_delay {*}$main_clock -min 0.0 $ingress_inputs
set_output_delay {*}$main_clock -max 577.778 [get_ports in_ready]
set_output_delay {*}$main_clock -min 0.0 [get_ports in_ready]

# EGRESS
set egress_outputs [get_ports {out_valid out_data* out_word_*}]
set_output_delay {*}$main_clock -max 462.222 $egress_outputs
set_output_delay {*}$main_clock -min 0.0 $egress_outputs
set_input_delay {*}$main_clock -max 462.222 [get_ports out_ready]
set_input_delay {*}$main_clock -min 0.0 [get_ports out_ready]

# QUERY PORT
set query_clock [at_mean_arrival qclk]
set query_inputs [get_ports {q_req_valid q_req_index* q_resp_ready}]
set query_outputs [get_ports {q_req_ready q_resp_valid q_resp_index* q_resp_data*}]
set_input_delay {*}$query_clock -max 562.5 $query_inputs
set_input_delay {*}$query_clock -min 0.0 $query_inputs
set_output_delay {*}$query_clock -max 562.5 $query_outputs
set_output_delay {*}$query_clock -min 0.0 $query_outputs

# SCAN OUTPUTS
# The chain ends carry nothing in functional mode. They keep a clocked path,
# so the ports keep their hold check, with 10% of the cycle outside, because
# chains 0 to 7 end in the slices, up to 300 um from the west pins. Shift mode
# holds them to the 40% budget. Chain 11 is the qclk chain.
set main_chains [delete_from_list [get_ports scan_out*] [get_ports {scan_out[11]}]]
set_output_delay {*}$main_clock -max 88.889 $main_chains
set_output_delay {*}$main_clock -min 0.0 $main_chains
set_output_delay {*}$query_clock -max 125.0 [get_ports scan_out[11]]
set_output_delay {*}$query_clock -min 0.0 [get_ports scan_out[11]]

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
