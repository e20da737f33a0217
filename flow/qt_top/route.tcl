set build_dir $::env(BUILD_DIR)
read_db $build_dir/cts.odb
source flow/common/platform.tcl
source flow/qt_top/config.tcl
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ANTENNAS
# The technology LEF has no antenna rules and the library no diode cell, so
# the check must find nothing here. The detailed router bridges any that
# appear on its own wires, and the check runs again at the end.
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas_global.rpt]
if {$antenna_violations} {
    error "route: $antenna_violations antenna violations on the global routes, and the kit has no diode to mend them"
}

# DETAILED ROUTE
detailed_route -or_seed $route_seed \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# TIMING REPAIR ON EXTRACTED WIRES
# Sign-off extracts the routed wires afresh, so hold is repaired once more on
# extracted parasitics, with its own small margin at the fast corner. The scan
# enable is freed meanwhile, so that the slew of its tree counts, and the
# delay cells are allowed, as in the clock tree stage.
set_extraction_rules_file $platform/rcx_patterns.rules
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_routed_timing -setup_margin 0 -hold_margin $routed_hold_margin \
    -route_args [list -or_seed $route_seed -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
source flow/common/constraints.tcl

# SHIFT MODE HOLD
# The scan inputs are timed only in the shift mode, as in the clock tree stage.
unset_case_analysis [get_ports scan_in*]
set ::env(MODE) shift
source flow/common/constraints.tcl
repair_routed_timing -setup_margin 0 -hold_margin $routed_hold_margin \
    -route_args [list -or_seed $route_seed -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
set ::env(MODE) func
source flow/common/constraints.tcl

# FILLERS
# Plain fillers carry only the supply rails, so they can go in after routing.
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
set drc_report $build_dir/reports/route_drc_final.rpt
detailed_route -check_only -output_drc $drc_report
set file [open $drc_report]
set drc_count [regexp -all {violation type} [read $file]]
close $file
if {!$drc_count && [file size $drc_report]} {
    error "route: $drc_report holds no marker in the expected form"
}
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas.rpt]
set wiring_faults [check_wiring]
source flow/common/flow_checks.tcl

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $build_dir/final.v

# EXTRACTED TIMING
extract_parasitics
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set corner_report $build_dir/reports/route_corners.txt
source flow/qt_top/clock_report.tcl
unset_case_analysis [get_ports scan_in*]
set ::env(MODE) shift
source flow/common/constraints.tcl
set file [open $corner_report a]
foreach corner_name $corners {
    puts $file [format "%-8s shift mode hold WNS %.1f ps" $corner_name [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner_name] min]}]]
}
close $file
set ::env(MODE) func
source flow/common/constraints.tcl
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $build_dir/reports/route_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $build_dir/reports/route_hold.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/route_electrical.txt
report_design_area

# VERDICT
# The database is written either way, so that a failed route can be looked at.
set verdict "route: $drc_count DRC markers, $antenna_violations antenna violations, $wiring_faults wiring faults"
puts $verdict
if {$drc_count || $antenna_violations || $wiring_faults} {
    error $verdict
}
