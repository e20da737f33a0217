set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
source flow/common/platform.tcl
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
source flow/common/constraints.tcl
file mkdir $build_dir/abstract

# TIMING VIEW
# The constraints are read without the port drivers, because the model would
# count the clock driver into every arc. The scan ports are freed, so that one
# view serves the top in both modes. Before the clock tree the clock is ideal,
# so the view carries no insertion delay yet. A routed slice is timed on its
# extracted wires.
unset_case_analysis [get_ports {scan_en scan_in*}]
if {$stage eq "final"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name qt_slice_$corner $build_dir/abstract/qt_slice_$corner.lib

# PHYSICAL VIEW
# The outline and pins are the same at every corner, so the slow session
# writes the LEF. Its obstructions cover every layer that the slice uses, pins
# included; the next step draws the pin edge from the slice's layout.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/qt_slice_bloated.lef
}
