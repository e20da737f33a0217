set build_dir $::env(BUILD_DIR)
read_db $build_dir/floorplan.odb
source flow/common/platform.tcl
source flow/qt_top/config.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and the M5 and M6 straps serve the top's own rows. They stop at the
# slices, which block M1 to M6, and pass over the map banks, which block only
# M1 to M4. M7 straps run over everything and take the slices' M6 supply pins
# from above. The M8 and M9 mesh is even over the whole die, because the supply
# comes from bump sites that the chip fixes later. The supply pins are the M9
# straps.
proc strap {layer settings} {
    add_pdn_stripe -grid core -layer $layer \
        -width [dict get $settings width] -spacing [dict get $settings spacing] \
        -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap M5 $strap_m5
strap M6 $strap_m6

# ROW ENDS AT THE MAP BANKS
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
    set box [$inst getBBox]
    set east_end [expr {[$box xMax] / double($dbu) + $bank_halo + $row_end_strap_inset}]
    set west_end [expr {[$box xMin] / double($dbu) - $bank_halo - $row_end_strap_inset - $row_end_strap_span}]
    foreach x [list $east_end $west_end] {
        add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
            -pitch 1000.0 -offset [expr {$x - $core_x}] -number_of_straps 2
    }
}
strap M7 $strap_m7
strap M8 $strap_m8
strap M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SLICE GRID
define_pdn_grid -name slices -macro -cells {qt_slice} -halo 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# MAP BANK GRID
# The bank supply pins are horizontal M4 bars over the whole macro, so the M5
# straps that cross a bank drop vias straight onto them.
define_pdn_grid -name banks -macro -cells {fakeram7_2048x39} -halo $bank_halo
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
