source flow/common/platform.tcl
source flow/qt_slice/config.tcl
set build_dir $::env(BUILD_DIR)

read_verilog $build_dir/synth.v
link_design qt_slice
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

# CORE SIZE
# The core holds the SRAMs and the cells at the target utilization. Cell area
# counts each flop at the size of its scan twin, since the swap below is
# certain. Taps are counted as tapcell places them: two end caps and a tap
# every other tap distance in a full row, and only end caps in the two short
# pieces of a row beside the SRAMs.
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $srams] != 4} {
    error "floorplan: expected four state SRAMs, found [llength $srams]"
}
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]

set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set side [expr {sqrt($core_area / $core_aspect)}]
set sram_rows [expr {($sram_height + $macro_halo) / $row_height}]
set full_rows [expr {$side * $core_aspect / $row_height - $sram_rows}]
set tap_count [expr {$full_rows * (2 + floor($side / (2 * $tap_distance))) + $sram_rows * 4}]
set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $core_utilization}]

set planned_area $core_area
set rows $outline_rows
set sites $outline_sites
set outline_area [expr {$rows * $row_height * $sites * $site_width}]
if {abs($planned_area / $outline_area - 1.0) > $outline_tolerance} {
    error "floorplan: the cells need [format %.1f $planned_area] um2 of core at the planned utilization, against the fixed outline's [format %.1f $outline_area]"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

# STATE SRAMS
# The four banks stand in a row along the north edge. Each pair faces a shared
# channel with its pin edge, so that read data, merge and write data of a bank
# stay in that channel. The inner pair stands back to back in the middle, and
# the outer two are flush with the core edge, where a sliver of rows would get
# no tap. No bank is flipped upside down: read and write data (256 pins) then
# sit at the south end of the edge, near the merge logic in the south band,
# and only the 11 address and control pins, which come from registers, sit at
# the north end.
set sram_y [expr {$core_height - $sram_height}]
set middle [expr {round($core_width / 2.0 / $site_width) * $site_width}]
set sram_places [list \
    [list 0.0 MY] \
    [list [expr {$middle - $sram_width}] R0] \
    [list $middle MY] \
    [list [expr {$core_width - $sram_width}] R0]]

# A channel takes the signal pins of two banks. Its wires leave the pins on M4
# and turn onto the vertical layers M3 and M5 (48.6 tracks per um together),
# of which we count half as free of straps, vias and cell pins.
set bank_pins 0
foreach mterm [[[lindex $srams 0] getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        incr bank_pins
    }
}
set channel [expr {$middle - 2 * $sram_width}]
set channel_needed [expr {2.0 * $bank_pins / (0.5 * (1.0 / 0.036 + 1.0 / 0.048))}]
if {$channel < $channel_needed} {
    error "floorplan: the SRAM channels are [format %.1f $channel] um wide, under the [format %.1f $channel_needed] um that two banks' pins need"
}
set banks [lsort -dictionary -index 0 [lmap inst $srams { list [$inst getName] $inst }]]
foreach bank $banks place $sram_places {
    set inst [lindex $bank 1]
    lassign $place x orientation
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# PINS
# Every signal pin is on the south edge, inputs on the west half and outputs
# on the east half, in the order below. The clock takes the input place
# nearest the middle of the edge. The top mirrors its north row of slices, so
# these pins then face its north band.
set input_order {scan_en scan_in reset lane_valid lane_bind lane_index lane_stamp lane_word
    snapshot snapshot_tag record_credit query_valid query_index clk}
set output_order {lane_credit init_done idle answer_valid answer_index answer_data
    record_valid record_reply record_data scan_out}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
    if {$bit eq ""} {
        set bit 0
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set rank [lsearch -exact $input_order $bus]
        lappend inputs [list $rank $bit $name]
    } else {
        set rank [lsearch -exact $output_order $bus]
        lappend outputs [list $rank $bit $name]
    }
    if {$rank < 0} {
        error "floorplan: port $name has no place in the pin order"
    }
}
set inputs [lsort -integer -index 0 [lsort -integer -index 1 $inputs]]
set outputs [lsort -integer -index 0 [lsort -integer -index 1 $outputs]]

set track_pitch 0.048
set track_offset 0.012
set half [expr {$core_width / 2.0}]
foreach side_pins [list $inputs $outputs] start [list $pin_edge_margin [expr {$half + $pin_edge_margin}]] {
    set span [expr {$half - 2 * $pin_edge_margin}]
    set tracks [expr {int(floor($span / [llength $side_pins] / $track_pitch))}]
    if {$tracks < 2} {
        error "floorplan: [llength $side_pins] pins do not fit on [format %.1f $span] um of a half edge"
    }
    set step [expr {$tracks * $track_pitch}]
    set first [expr {ceil(($start - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    foreach pin $side_pins {
        place_pin -pin_name [lindex $pin 2] -layer $pin_layer -location [list $first 0.0] -force_to_die_boundary
        set first [expr {$first + $step}]
    }
}

# SCAN FLOPS
source flow/common/scan_swap.tcl

# RESULTS
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set lines [list \
    [format "core %.3f x %.3f um (%d rows of %d sites), aspect %.3f" \
        $core_width $core_height $rows $sites [expr {$core_height / $core_width}]] \
    [format "cells %.1f um2 after the scan swap, SRAMs %.1f um2" $cell_area $macro_area] \
    [format "utilization %.2f %% with taps" [expr {100.0 * $placed_area / ($core_width * $core_height)}]] \
    [format "SRAM channels %.2f um, %.2f um needed for %d pins a bank" $channel $channel_needed $bank_pins]]
set report [open $build_dir/reports/floorplan.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
