set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build_dir $::env(BUILD_ROOT)/$level
set stage $::env(STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_2048x39.lef
if {$level eq "qt_top"} {
    read_lef $::env(BUILD_ROOT)/qt_slice/abstract/qt_slice.lef
}
read_def $build_dir/$stage.def

# VIEW
# Cells are drawn only where they span a few pixels, hence the fine
# resolution. Supply straps would hide them.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.12}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $build_dir/reports/$stage.png
