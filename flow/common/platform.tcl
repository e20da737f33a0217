set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set_thread_count $::env(THREADS)

# PHYSICAL VIEWS
# A stage that starts from a saved database already holds them.
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_2048x39.lef
    if {$level eq "qt_top"} {
        read_lef $::env(BUILD_ROOT)/qt_slice/abstract/qt_slice.lef
    }
}

# TIMING VIEWS
# One corner is loaded in a session, unless CORNERS names several for the
# repairs after the clock tree (setup at slow, hold at fast). Views are written
# only from single-corner sessions. The SRAM views exist at the typical corner
# only and serve every corner, with a larger derate in the SDC.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach corner_name $corners {
    set corner_code [dict get {slow SS typical TT fast FF} $corner_name]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
    foreach vt {LVT SLVT} {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${corner_code}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${corner_code}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
    }
    read_liberty {*}$corner_option $lib_dir/fakeram_256x128.lib
    read_liberty {*}$corner_option $lib_dir/fakeram7_2048x39.lib
    if {$level eq "qt_top"} {
        read_liberty {*}$corner_option $::env(BUILD_ROOT)/qt_slice/abstract/qt_slice_$corner_name.lib
    }
}

# CELL CHOICE
# Repairs use the cells that synthesis may use, and may also resize scan flops
# and clock gates.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
}

# WIRES
source $platform/setRC.tcl
