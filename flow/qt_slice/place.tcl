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

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# SCAN PORT BUFFERS
# The port buffers above leave out inputs under case analysis, so the scan
# enable and the chain inputs get theirs here, at their pins. Later repairs
# see a constant on these nets and would remove the buffers.
set scan_ports scan_en
dict for {clock indexes} $scan_chains {
    foreach index $indexes {
        lappend scan_ports "scan_in\[$index\]"
    }
}
foreach port $scan_ports {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {[$pin_box yMax] / double($dbu) + 1.0}]
    set name [string map {[ _ ] {}} $port]
    set buffer [insert_buffer -buffer_cell $port_buffer -net $port -location [list $x $y] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered]
    set_dont_touch $buffer
}

# DESIGN REPAIR
# The scan enable reaches every flop. The timer counts no slew on a net held
# constant by case analysis, while sign-off does, so the enable is freed while
# its tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
source flow/common/constraints.tcl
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
