set build_dir $::env(BUILD_DIR)
read_db $build_dir/place.odb
source flow/common/platform.tcl
source flow/qt_slice/config.tcl
source flow/common/constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -buf_list $clock_buffers
global_connect
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed. Reordered
# now, each chain runs through one leaf's flops before it moves to the next,
# and hold repair then mends only the links between leaves.
source flow/common/scan_reorder.tcl

# SRAM CLOCKS
# The tree builder gives each SRAM a leaf buffer of its own within the
# register tree and balances it with the registers. A separate macro tree
# would clock the SRAMs well before the registers and cost hold buffers on
# every SRAM input, so the stage stops if an SRAM's clock strays from the
# registers' mean arrival by more than the skew limit. Taking the SRAM clock
# pins off before the tree and hanging them on its branches afterwards spread
# the register arrivals over 45 ps, against 12 ps here.
estimate_parasitics -placement
set register_arrivals {}
set sram_arrivals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set sram_arrivals [$inst getName] [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    } elseif {[string match SDFH* [$master getName]]} {
        lappend register_arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
dict for {sram arrival} $sram_arrivals {
    puts [format "SRAM %s: clock arrival %.1f ps, register mean %.1f ps" $sram $arrival $mean_arrival]
    if {abs($arrival - $mean_arrival) > $clock_max_skew} {
        error "cts: the clock of $sram arrives [format %.1f [expr {$arrival - $mean_arrival}]] ps from the registers' mean"
    }
}

# CONSTRAINTS WITH THE TREE
# The port delays count from the mean clock arrival at the registers, which
# the constraints can only find once the tree stands.
set ::clock_tree_built 1
source flow/common/constraints.tcl
estimate_parasitics -placement

# TIMING REPAIR
# The timer counts no slew on a net held constant by case analysis, while
# sign-off does, so the scan enable is freed while cells are sized. Held, its
# tree was sized down to 370 ps of slew against a limit of 320. The delay cells
# are barred with the other fractional-drive cells, but hold repair may use
# them, since one stands in for two or three buffers on a chain link.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design
source flow/common/constraints.tcl

# SHIFT MODE HOLD
# The scan inputs are timed only under the shift mode's own constraints, so
# their hold is repaired there. This comes last, because the functional repairs
# see the scan inputs as constants and strip cells from their nets. The chain
# links themselves are held in both modes, since the SI hold check of SDFH is
# unconditional.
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
source flow/common/corner_report.tcl
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $build_dir/reports/cts_hold.txt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.txt
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
