set build_dir $::env(BUILD_DIR)
read_db $build_dir/pdn.odb
source flow/common/platform.tcl
source flow/qt_slice/config.tcl
source flow/common/constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CHECKS BEFORE PLACEMENT
source flow/common/flow_checks.tcl

# PORT BUFFERS
buffer_ports -buffer_cell $port_buffer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# CHECKS AFTER PLACEMENT
source flow/common/flow_checks.tcl

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build_dir/reports/place_timing.txt
report_tns -digits 1 >> $build_dir/reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $build_dir/reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $build_dir/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.txt
report_design_area > $build_dir/reports/place_area.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
