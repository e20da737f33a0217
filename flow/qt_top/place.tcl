set build_dir $::env(BUILD_DIR)
read_db $build_dir/pdn.odb
source flow/common/platform.tcl
source flow/qt_top/config.tcl
source flow/common/constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]

# PORT BUFFERS
# The buffers come first, so that the unit assignment below puts each one
# with its register.
buffer_ports -buffer_cell $port_buffer

# UNIT ASSIGNMENT
# Cells are matched by patterns on the flattened instance name, taken without
# escapes and with dots as separators. The first region that matches takes a
# cell.
set region_of [dict create]

proc assign {region patterns} {
    global region_of
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $region_of $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ "" / .} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set region_of $inst $region
                break
            }
        }
    }
}

assign ingress u_ingress.*
assign expander u_expander.*
assign crossbar_lanes {u_xbar.head?* u_xbar.gen_band?*?.gen_lane* u_xbar.gen_band?*?.bind_held*}
assign north_band {u_xbar.gen_band?0?* u_xbar.gen_answer?0?* u_xbar.gen_answer?1?*}
assign south_band {u_xbar.gen_band?1?* u_xbar.gen_answer?2?* u_xbar.gen_answer?3?*}
assign map {u_map.* u_xbar.*}
assign egress u_egress.*
assign query u_query.*
assign counters u_counters.*

# Synthesis optimizes across unit boundaries and leaves the logic that it
# moves out of a unit at the top, under no unit's name. Left free, those cells
# are drawn towards the middle of the die and pushed out to the edges of the
# slice block, far from both ends of their paths. Each joins the region in
# which most of its drivers stand, over a few rounds, so that chains of such
# cells follow too. Drivers decide first, because a cell that feeds two units
# then stays in the unit whose paths run through it both ways. Cells with no
# placed driver, such as input port buffers, then follow their loads. A cell
# that drives a wide net, such as the reset, stays free, because its loads are
# all over the die. The map banks count for the logic column and each slice
# for its band.
foreach inst [$block getInsts] {
    switch -glob [string map {\\ "" / .} [$inst getName]] {
        u_map.* {
            set block_region map
        }
        u_slice0 - u_slice1 {
            set block_region north_band
        }
        u_slice2 - u_slice3 {
            set block_region south_band
        }
        default {
            continue
        }
    }
    if {[[$inst getMaster] isBlock]} {
        dict set region_of $inst $block_region
    }
}

proc join_neighbours {side rounds} {
    global region_of neighbour_fanout
    for {set round 0} {$round < $rounds} {incr round} {
        set joined {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[dict exists $region_of $inst] || [$master isBlock] || [$master getType] ne "CORE"} {
                continue
            }
            set votes [dict create]
            set spread 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[llength [$net getITerms]] > $neighbour_fanout} {
                    set spread [expr {$spread || [$iterm isOutputSignal]}]
                    continue
                }
                if {($side eq "drivers") == [$iterm isOutputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![dict exists $region_of $neighbour]} {
                        continue
                    }
                    if {$side eq "drivers" && ![$other isOutputSignal]} {
                        continue
                    }
                    dict incr votes [dict get $region_of $neighbour]
                }
            }
            set best ""
            set best_votes 0
            set total 0
            dict for {region count} $votes {
                incr total $count
                if {$count > $best_votes} {
                    set best $region
                    set best_votes $count
                }
            }
            if {!$spread && $best ne "" && 2 * $best_votes > $total} {
                lappend joined $inst $best
            }
        }
        foreach {inst region} $joined {
            dict set region_of $inst $region
        }
        puts "unit assignment: [expr {[llength $joined] / 2}] cells joined the region of their $side"
    }
}

join_neighbours drivers 6
join_neighbours loads 2

set cells_of [dict create]
dict for {inst region} $region_of {
    if {![[$inst getMaster] isBlock]} {
        dict lappend cells_of $region $inst
    }
}

# UNIT REGIONS
# The cells of a region must stay in it, and the placer keeps all other cells
# out. Where a box is not set by the macros, its height follows from the area
# of its cells at the region density.
proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# A port buffer joins a region only where its port is near, so that the
# buffer of a port across the die from its register can stay by the port.
proc port_far {inst x1 y1 x2 y2} {
    global port_reach
    set reach [expr {round($port_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                set dx [expr {max(0, $x1 - [$box xMax], [$box xMin] - $x2)}]
                set dy [expr {max(0, $y1 - [$box yMax], [$box yMin] - $y2)}]
                if {$dx + $dy > $reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

# A region may leave out a band of its height (gap, from y1 to y2), which
# then takes another region.
proc make_region {name x1 y1 x2 y2 {gap {}}} {
    global cells_of
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells {}
    foreach inst [dict get $cells_of $name] {
        if {![port_far $inst $x1 $y1 $x2 $y2]} {
            lappend cells $inst
        }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set height [expr {$y2 - $y1}]
    if {$gap eq ""} {
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    } else {
        lassign $gap gap_y1 gap_y2
        odb::dbBox_create $region $x1 $y1 $x2 $gap_y1
        odb::dbBox_create $region $x1 $gap_y2 $x2 $y2
        set height [expr {$height - ($gap_y2 - $gap_y1)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    set density [expr {[cell_area $cells] / (double($x2 - $x1) * $height)}]
    puts [format "region %-10s %5d cells at %.2f of (%.1f %.1f) (%.1f %.1f)" $name [llength $cells] $density \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

proc region_height {name width} {
    global cells_of region_density core
    return [expr {min([$core dy], round([cell_area [dict get $cells_of $name]] / ($width * $region_density)))}]
}

set slice_x1 [$core xMax]
set slice_x2 [$core xMin]
set slice_y1 [$core yMax]
set slice_y2 [$core yMin]
set bank_x1 [$core xMax]
set bank_x2 [$core xMin]
set bank_y1 [$core yMax]
set bank_y2 [$core yMin]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        qt_slice {
            set slice_x1 [expr {min($slice_x1, [$box xMin])}]
            set slice_x2 [expr {max($slice_x2, [$box xMax])}]
            set slice_y1 [expr {min($slice_y1, [$box yMin])}]
            set slice_y2 [expr {max($slice_y2, [$box yMax])}]
        }
        fakeram7_2048x39 {
            set bank_x1 [expr {min($bank_x1, [$box xMin])}]
            set bank_x2 [expr {max($bank_x2, [$box xMax])}]
            set bank_y1 [expr {min($bank_y1, [$box yMin])}]
            set bank_y2 [expr {max($bank_y2, [$box yMax])}]
        }
    }
}
set bank_width [[[ord::get_db] findMaster fakeram7_2048x39] getWidth]
set pin_halo [expr {round($slice_pin_halo * $dbu)}]

# The ingress boundary registers stand beside the in_ pins, and the expander
# fills the rest of the strip west of the map banks.
set width [expr {round($ingress_region_width * $dbu)}]
set height [expr {max([region_height ingress $width], round($ingress_pin_span * $dbu))}]
set ingress_x [expr {[$core xMin] + $width}]
make_region ingress [$core xMin] [expr {$mid_y - $height / 2}] $ingress_x [expr {$mid_y + $height / 2}]
make_region expander $ingress_x [$core yMin] [expr {$bank_x1 - round($bank_halo * $dbu)}] [$core yMax]

# Each band register drives the two slices of its band, and the answer
# registers take the outputs of their slice.
make_region north_band $slice_x1 [expr {$slice_y2 + $pin_halo}] $slice_x2 [$core yMax]
make_region south_band $slice_x1 [$core yMin] $slice_x2 [expr {$slice_y1 - $pin_halo}]

# The lane registers of both bands stand with the head at mid-height in the
# logic column. The head's data then toggles on short wires only, and the long
# wires to the slice pins carry a lane only when it goes to their band.
set column_x1 [expr {$bank_x1 + $bank_width}]
set column_x2 [expr {$bank_x2 - $bank_width}]
set height [region_height crossbar_lanes [expr {$column_x2 - $column_x1}]]
set lanes_y1 [expr {$mid_y - $height / 2}]
set lanes_y2 [expr {$mid_y + $height / 2}]
make_region crossbar_lanes $column_x1 $lanes_y1 $column_x2 $lanes_y2

# Fingerprint compare, replay and the rest of the crossbar, with its pair
# queue and the slice credits that decide each send, stay in the logic column
# between the banks, above and below the lane registers.
make_region map $column_x1 $bank_y1 $column_x2 $bank_y2 [list $lanes_y1 $lanes_y2]

# The egress merge and its output buffer stand beside the out_ pins, and the
# counters, which hand it their reply words within the cycle, above them.
set width [expr {round($egress_region_width * $dbu)}]
set egress_height [expr {max([region_height egress $width], round($egress_pin_span * $dbu))}]
set egress_x [expr {[$core xMax] - $width}]
set egress_y1 [expr {$mid_y - $egress_height / 2}]
set egress_y2 [expr {$mid_y + $egress_height / 2}]
make_region egress $egress_x $egress_y1 [$core xMax] $egress_y2
make_region counters $egress_x $egress_y2 [$core xMax] [expr {$egress_y2 + [region_height counters $width]}]

# The query boundary registers sit at mid-height, so that the q_ pins are
# within reach on the south edge now and on the north edge in revision C.
set width [expr {round($query_region_width * $dbu)}]
set height [region_height query $width]
make_region query [expr {$egress_x - $width}] [expr {$mid_y - $height / 2}] $egress_x [expr {$mid_y + $height / 2}]

# GLOBAL PLACEMENT
# A first pass without the pins gives place_pins the cell locations, by which
# it orders the pins within their spans. The timing-driven pass changes no
# cells, because its later iterations pushed the buffers that it had put on
# nets across the slice block out to either side of the block, far from their
# nets. Repair waits for the final cell locations instead.
global_placement -skip_io -density $place_density
source flow/qt_top/pins.tcl
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# The regions have done their work once the units stand where the data flow
# wants them. They go before repair, because legalization keeps every cell
# outside a region that it is not a member of, and the buffers of nets that
# cross a region could then not stand on their route.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# CHECKS
source flow/common/flow_checks.tcl

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build_dir/reports/place_timing.txt
report_tns -digits 1 >> $build_dir/reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $build_dir/reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.txt
report_design_area > $build_dir/reports/place_area.txt

set report [open $build_dir/reports/place_units.txt w]
foreach unit {u_ingress u_expander u_counters u_map u_xbar u_egress u_query} {
    set x1 [$core xMax]
    set y1 [$core yMax]
    set x2 [$core xMin]
    set y2 [$core yMin]
    set x_sum 0.0
    set y_sum 0.0
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $unit.* [string map {\\ "" / .} [$inst getName]]]} {
            continue
        }
        lappend cells $inst
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
        set x_sum [expr {$x_sum + [$box xCenter]}]
        set y_sum [expr {$y_sum + [$box yCenter]}]
    }
    set count [expr {max(1, [llength $cells])}]
    puts $report [format "%-11s %6d cells %7.1f um2, centre (%.1f %.1f), within (%.1f %.1f) (%.1f %.1f)" \
        $unit [llength $cells] [expr {[cell_area $cells] / $dbu / $dbu}] \
        [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
close $report

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
