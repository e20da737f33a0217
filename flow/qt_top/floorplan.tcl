source flow/common/platform.tcl
source flow/qt_top/config.tcl
set build_dir $::env(BUILD_DIR)

read_verilog $build_dir/synth.v
link_design qt_top
source flow/common/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set slices [instances_of qt_slice]
set banks [instances_of fakeram7_2048x39]
if {[llength $slices] != 4 || [llength $banks] != 4} {
    error "floorplan: expected four slices and four map banks, found [llength $slices] and [llength $banks]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# OUTLINE
# The height is the slice block and its two bands, and the width follows from
# the aspect ratio. West to east the die then holds the ingress and expander
# strip, the two columns of map banks with their logic column, the slice block
# and the east region, which takes what is left.
set block_width [expr {2 * $slice_width + $slice_channel}]
set block_height [expr {2 * $slice_height + $slice_channel}]
set die_height [snap_up [expr {$block_height + 2 * $band_height}] $row_height]
set die_width [snap_up [expr {$aspect * $die_height}] $site_width]

set west_bank_x [snap_up [expr {$core_margin + $west_width}] $site_width]
set east_bank_x [snap_up [expr {$west_bank_x + $bank_width + $map_column}] $site_width]
set block_x [snap_up [expr {$east_bank_x + $bank_width + $map_gap}] $slice_grid]
set block_y [snap_up [expr {($die_height - $block_height) / 2}] $row_height]
set bank_y [snap_up [expr {($die_height - 2 * $bank_height - $row_height) / 2}] $row_height]
set east_width [expr {$die_width - $core_margin - $block_x - $block_width}]
if {$east_width < $east_min_width} {
    error "floorplan: the east region is [format %.1f $east_width] um wide, under $east_min_width um"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# SLICES
# Slices 0 and 1 form the north row and are mirrored about x, so that every
# slice has its pin edge on its own band. The halos close the channels to rows.
# Each slice stands on a multiple of the site width and the M5 pitch, which
# keeps its M5 pins on the top's tracks in either orientation.
proc set_halo {inst left bottom right top} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBox_create $inst [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}

# The east column stands a whole number of grid steps from the west one, so
# the channel between them is the largest that does not exceed its setting.
set column_channel [expr {floor($slice_channel / $slice_grid + 1e-6) * $slice_grid}]
set inner_halo [expr {$slice_channel / 2}]
foreach inst $slices index {0 1 2 3} {
    set column [expr {$index % 2}]
    set north [expr {$index < 2}]
    set x [expr {$block_x + $column * ($slice_width + $column_channel)}]
    set y [expr {$block_y + $north * ($slice_height + $slice_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$north ? "MX" : "R0"}]
    $inst setPlacementStatus FIRM
    set left [expr {$column ? $inner_halo : $slice_halo}]
    set right [expr {$column ? $slice_halo : $inner_halo}]
    set bottom [expr {$north ? $inner_halo : $slice_pin_halo}]
    set top [expr {$north ? $slice_pin_halo : $inner_halo}]
    set_halo $inst $left $bottom $right $top
}

# MAP BANKS
# Banks 0 and 1 stand in the west column, mirrored about y, and banks 2 and 3
# in the east column, so that both columns face the logic column between them
# with their pin edges. A bank and its secondary (bank XOR 2) sit side by side.
# A row height between the two banks of a column leaves room for place_macro,
# which moves each bank onto the M4 tracks of its pins.
foreach inst $banks index {0 1 2 3} {
    set east [expr {$index >= 2}]
    set x [expr {$east ? $east_bank_x : $west_bank_x}]
    set y [expr {$bank_y + ($index % 2 ? 0 : $bank_height + $row_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$east ? "R0" : "MY"}]
    $inst setPlacementStatus FIRM
    set_halo $inst $bank_halo $bank_halo $bank_halo $bank_halo
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -row_min_width $row_min_width

# PINS
source flow/qt_top/pins.tcl

# SCAN FLOPS
source flow/common/scan_swap.tcl

# RESULTS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set lines [list \
    [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" $die_width $die_height \
        [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {$die_width / $die_height}]] \
    [format "slice block %.3f x %.3f um at (%.3f %.3f), map banks at x %.3f and %.3f, y %.3f" \
        $block_width $block_height $block_x $block_y $west_bank_x $east_bank_x $bank_y] \
    [format "west strip %.3f um, logic column %.3f um, east region %.3f um wide" \
        [expr {$west_bank_x - $core_margin}] [expr {$east_bank_x - $west_bank_x - $bank_width}] $east_width] \
    [format "cells %.1f um2 with taps, macros %.1f um2, utilization %.2f %%, cells alone %.2f %% of the core outside the macros" \
        $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
        [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]]
set report [open $build_dir/reports/floorplan.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
