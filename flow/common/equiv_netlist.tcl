set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
read_db $build_dir/$stage.odb

# SCAN OUTPUTS
# The scan outputs are left out, because the RTL ties them low and the
# stitched chains drive them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
