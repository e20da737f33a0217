set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# LVT is read first, so it sets the units and is preferred. SLVT stays
# available for late paths, with its leakage priced high to keep its share low.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# DONT USE
# DFFHQx4 has no scan twin, and every flop must later become an SDFH cell.
# Scan flops come only from the placement swap, and clock gates only from the
# RTL. The fractional-drive cells crowd M1 pin access, as in the platform setup.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# WIRES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl
set_layout_estimate -figures {leak_price 0.6}

# DESIGN
foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $level -unit_per_file {*}$::env(RTL_FILES)
set_keep_hierarchy -all -across
set_design_rules -same_polarity

# REGISTERS
# Register names must match the RTL for the equivalence and sign-off checks,
# so no register is merged, dropped as constant or inverted.
set_register_policy keep
set_keep_registers

# CONSTRAINTS
foreach sdc $::env(SDC_FILES) {
    read_sdc -read_dir /opt/signoff $sdc
}

# SYNTHESIS
file delete -force $build_dir/synth_stages
file mkdir $build_dir/synth_stages
synthesize -effort high -stages $build_dir/synth_stages

# RESULTS
write_netlist -flat -paths $build_dir/synth.v
report_results > $build_dir/reports/synth_results.txt
report_cell_usage -flat > $build_dir/reports/synth_cells.txt
report_estimate -path_count 4 > $build_dir/reports/synth_estimate.txt
report_checks -path_count 20 > $build_dir/reports/synth_paths.txt
write_register_record -flat $build_dir/reports/synth_registers.tsv
