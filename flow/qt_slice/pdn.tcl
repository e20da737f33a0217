set build_dir $::env(BUILD_DIR)
read_db $build_dir/floorplan.odb
source flow/common/platform.tcl
source flow/qt_slice/config.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. Vertical M5 straps tie the rails together
# and cross the SRAMs, and horizontal M6 straps run across the whole slice. The
# M6 straps are the supply pins, which the top reaches from its M7 straps.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 \
    -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
    -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset] -snap_to_grid
add_pdn_stripe -grid core -layer M6 \
    -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
    -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are horizontal M4 bars over the whole macro, so the M5
# straps that pass over a bank drop vias straight onto them.
define_pdn_grid -name sram -macro -cells {fakeram_256x128} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY PINS
# The rails end at the die edge, where pdngen makes pins of them too. Only the
# M6 straps stay pins, so that the top joins the slice from above alone.
foreach net {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    odb::dbBox_destroy $box
                }
            }
        }
    }
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
