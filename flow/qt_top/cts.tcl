set build_dir $::env(BUILD_DIR)
read_db $build_dir/place.odb
source flow/common/platform.tcl
source flow/qt_top/config.tcl
source flow/common/constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN CHAINS
# The top's own flops are stitched by their placed locations. The slices'
# chains already reach their scan_in and scan_out ports through the netlist.
source flow/common/scan_stitch.tcl

foreach slice {0 1 2 3} {
    set inst [$block findInst u_slice$slice]
    foreach chain {0 1} {
        set index [expr {2 * $slice + $chain}]
        set in_net [[$inst findITerm "scan_in\[$chain\]"] getNet]
        if {$in_net eq "NULL" || [$in_net getName] ne "scan_in\[$index\]"} {
            error "cts: u_slice$slice/scan_in\[$chain\] is not on the port scan_in\[$index\]"
        }
        set out_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        set net [[$block findBTerm "scan_out\[$index\]"] getNet]
        for {set depth 0} {$depth < 16 && $net ne $out_net} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net ne $out_net} {
            error "cts: scan_out\[$index\] is not driven from u_slice$slice/scan_out\[$chain\]"
        }
    }
}

# SCAN PORT BUFFERS
# The port buffers of placement leave out inputs under case analysis, so the
# scan enable and the chain inputs get theirs here, at their pins, and keep
# them through the repairs that see a constant on these nets.
set scan_ports scan_en
for {set index 0} {$index < 12} {incr index} {
    lappend scan_ports "scan_in\[$index\]"
}
foreach port $scan_ports {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {[$pin_box xMax] / double($dbu) + 1.0}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set name [string map {[ _ ] {}} $port]
    set buffer [insert_buffer -buffer_cell $scan_buffer -net $port -location [list $x $y] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered]
    set_dont_touch $buffer
}

# The scan enable reaches every flop and every slice, and its tree is built
# with the enable freed, because the timer counts no slew on a constant net.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_in*}]
repair_design
source flow/common/constraints.tcl
detailed_placement

# CLOCK TREES
# The builder balances each slice's clock pin against the registers with the
# insertion delay of the slice's timing view, so the slices are clocked that
# much earlier.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -buf_list $clock_buffers
global_connect
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed. Reordered
# now, each chain runs through one leaf's flops before it moves to the next,
# and hold repair then mends only the links between leaves.
source flow/common/scan_reorder.tcl

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
source flow/common/constraints.tcl
estimate_parasitics -placement
set corner_report $build_dir/reports/cts_clocks_built.txt
source flow/qt_top/clock_report.tcl
if {[llength $clock_faults]} {
    error "cts: [join $clock_faults {; }]"
}

# TIMING REPAIR
# As in the slice, the scan enable is freed while cells are sized, and the
# delay cells serve hold repair alone.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design
source flow/common/constraints.tcl

# SHIFT MODE HOLD
# Last, because the functional repairs see the scan inputs as constants.
unset_case_analysis [get_ports scan_in*]
set ::env(MODE) shift
source flow/common/constraints.tcl
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set ::env(MODE) func
source flow/common/constraints.tcl

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
source flow/common/flow_checks.tcl

# REPORTS
estimate_parasitics -placement
set corner_report $build_dir/reports/cts_corners.txt
source flow/qt_top/clock_report.tcl
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $build_dir/reports/cts_hold.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.txt
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
