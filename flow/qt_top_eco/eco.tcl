set build_dir $::env(BUILD_DIR)
set base_dir $::env(BASE_DIR)
set step $::env(ECO_STEP)
set eco_dir $build_dir/eco
file mkdir $build_dir/reports $eco_dir
if {$step eq "report"} {
    read_db $build_dir/eco.odb
} else {
    read_db $base_dir/eco.odb
}
source flow/common/platform.tcl
source flow/qt_top/config.tcl
set ::clock_tree_built 1

# CONSTRAINTS OF REVISION C
# The session reads the base's views and settings, and the constraints of
# revision C.
set level qt_top_eco
if {$step eq "report"} {
    read_spef $build_dir/eco.spef
} elseif {$step ne "edit"} {
    read_spef $base_dir/eco.spef
}
source flow/common/constraints.tcl

# REPAIR SETTINGS
set eco_wire_length 80.0        ;# um, longest q_ wire between two buffers
set eco_setup_margin 20.0       ;# ps
set eco_hold_margin 4.0         ;# ps, above the 8 ps hold uncertainty
set eco_setup_target 5.0        ;# ps of setup slack sought at the slow corner
set eco_hold_keep 5.0           ;# ps of hold slack left at the fast corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc buffer_master {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# Buffers between a port and the logic behind it: the loads of an input
# through buffers, or the drivers of an output back to its first logic cell.
proc port_buffers {bterm} {
    set found {}
    if {[$bterm getIoType] eq "INPUT"} {
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach term [$net getITerms] {
                    set inst [$term getInst]
                    if {[$term isInputSignal] && [buffer_master $inst] && $inst ni $found} {
                        lappend found $inst
                        lappend next [[output_term $inst] getNet]
                    }
                }
            }
            set nets $next
        }
    } else {
        set driver [net_driver [$bterm getNet]]
        while {$driver ne "NULL" && [buffer_master $driver]} {
            lappend found $driver
            set driver [net_driver [[input_term $driver] getNet]]
        }
    }
    return $found
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc cell_delay {name min_max} {
    set inst [get_cells [escaped $name]]
    set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    return [expr {[get_property $output arrival_$min_max] - [get_property $input arrival_$min_max]}]
}

proc set_mode {mode} {
    unset_case_analysis [get_ports {scan_en scan_in*}]
    set ::env(MODE) $mode
    uplevel #0 {source flow/common/constraints.tcl}
}

# LATE PORT PATHS
# The tighter egress budget can leave a port path of the base late behind the
# delay cells that its hold repair put on a shared net. Such a load is moved
# ahead of the delay cells where its own hold slack at the fast corner can
# spare them. Each corner is measured in a session of its own, as sign-off
# times it, and the edit applies the result. The q_ paths are re-buffered
# anyway and are left out here.
if {$step eq "slow"} {
    set file [open $eco_dir/slow.tcl w]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_setup_target] {
        set start [get_full_name [$path_end startpoint]]
        set end [get_full_name [$path_end pin]]
        set on_port [expr {[string first / $start] < 0 || [string first / $end] < 0}]
        if {!$on_port || [string match q_* $start] || [string match q_* $end]} {
            continue
        }
        set chain {}
        set input {}
        foreach pin [lreverse [[$path_end path] pins]] {
            set inst [$pin instance]
            if {$inst eq "NULL"} {
                continue
            }
            set delay_cell [string match HB* [get_property $inst ref_name]]
            set direction [get_property $pin direction]
            if {$delay_cell && $direction eq "input"} {
                set input [get_full_name $pin]
            } elseif {$delay_cell && $direction eq "output"} {
                lappend chain [list [get_full_name $inst] $input [cell_delay [get_full_name $inst] max]]
            } elseif {!$delay_cell && $direction eq "input" && [llength $chain]} {
                puts $file [list dict set bypass [get_full_name $pin] [list slack [get_property $path_end slack] cells $chain]]
                set chain {}
            }
        }
    }
    close $file
}

if {$step eq "fast"} {
    set bypass {}
    source $eco_dir/slow.tcl
    set file [open $eco_dir/fast.tcl w]
    dict for {load data} $bypass {
        set hold {}
        foreach mode {func shift} {
            set_mode $mode
            set slack [get_property [get_pins [escaped $load]] slack_min]
            if {![llength $hold] || $slack < $hold} {
                set hold $slack
            }
        }
        set_mode func
        set costs [lmap cell [dict get $data cells] {cell_delay [lindex $cell 0] min}]
        puts $file [list dict set spare $load [list hold $hold costs $costs]]
    }
    close $file
}

# EDIT
if {$step eq "edit"} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set query_ports {}
    foreach bterm [$block getBTerms] {
        if {[string match q_* [$bterm getName]]} {
            lappend query_ports $bterm
        }
    }
    if {![llength $query_ports]} {
        error "eco: no q_ port in the base database"
    }

    # PORT BUFFERS
    # Each q_ port keeps the buffer on its own net, and every other buffer
    # between it and the query boundary register goes, because those served
    # the route to the south edge.
    set kept {}
    set removed {}
    set unbuffered {}
    foreach bterm $query_ports {
        set chain [port_buffers $bterm]
        set port_cell NULL
        foreach inst $chain {
            foreach term [$inst getITerms] {
                if {[$term getNet] eq [$bterm getNet] && $port_cell eq "NULL"} {
                    set port_cell $inst
                }
            }
        }
        if {$port_cell eq "NULL"} {
            lappend unbuffered $bterm
        } else {
            dict set kept [$bterm getName] $port_cell
        }
        foreach inst $chain {
            if {$inst ne $port_cell} {
                lappend removed [$inst getName]
            }
        }
    }
    puts "eco: [llength $query_ports] q_ ports, [dict size $kept] port buffers kept, [llength $removed] buffers to remove, [llength $unbuffered] ports without a buffer"

    # Fillers are laid again at the end. Their names follow row and site, so
    # the rows that the ECO leaves alone get the same fillers back.
    remove_fillers
    global_route -start_incremental
    set base_cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }

    # NORTH PINS
    # Each pin is mirrored from the south edge to the north edge, on its own
    # layer, width and x, so the order along the edge stays.
    foreach bterm $query_ports {
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
        if {[$box yMin] != [$die yMin]} {
            error "eco: pin [$bterm getName] is not on the south edge of the base"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[$die yMax] / double($dbu) - $height / 2.0}]
        place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $height]
        set landed [[lindex [$bterm getBPins] 0] getBBox]
        if {[$landed yMax] != [$die yMax] || [$landed xMin] != [$box xMin] || [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] ne [$box getTechLayer]} {
            error "eco: pin [$bterm getName] did not land on the north edge above its south place"
        }
    }

    if {[llength $removed]} {
        remove_buffers {*}[get_cells [lmap name $removed {string map {[ \\[ ] \\]} $name}]]
    }

    # Late loads move ahead of as many of the last delay cells of their chain
    # as setup needs, or as their hold slack can spare.
    set bypass {}
    set spare {}
    source $eco_dir/slow.tcl
    source $eco_dir/fast.tcl
    set bypassed {}
    dict for {load data} $bypass {
        set need [expr {$eco_setup_target - [dict get $data slack]}]
        set hold [dict get $spare $load hold]
        set cells [dict get $data cells]
        set costs [dict get $spare $load costs]
        set first [llength $cells]
        set gain 0.0
        set cost 0.0
        for {set index [expr {[llength $cells] - 1}]} {$index >= 0 && $gain < $need} {incr index -1} {
            set next_cost [expr {$cost + [lindex $costs $index]}]
            if {$hold - $next_cost < $eco_hold_keep} {
                break
            }
            set cost $next_cost
            set gain [expr {$gain + [lindex $cells $index 2]}]
            set first $index
        }
        if {$first == [llength $cells]} {
            puts [format "eco: %s keeps its delay cells (hold %.1f ps)" $load $hold]
            continue
        }
        set pin [get_pins [escaped $load]]
        set old_net [get_nets -of_objects $pin]
        set new_net [get_nets -of_objects [get_pins [escaped [lindex $cells $first 1]]]]
        foreach net [list $old_net $new_net] {
            set db_net [$block findNet [get_full_name $net]]
            if {$db_net eq "NULL"} {
                error "eco: net [get_full_name $net] of $load is not in the database"
            }
            lappend bypassed $db_net
        }
        disconnect_pin $old_net $pin
        connect_pin $new_net $pin
        puts [format "eco: %s moved ahead of %d delay cells, setup %.1f ps with %.1f ps to gain, hold %.1f ps less %.1f ps" \
            $load [expr {[llength $cells] - $first}] [dict get $data slack] $gain $hold $cost]
    }

    # Ports that had no buffer get the base's port buffer.
    foreach bterm $unbuffered {
        set name [$bterm getName]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$core yMax] - $row_height) / double($dbu)}]]
        set label [string map {[ _ ] {}} $name]
        set net [get_nets -of_objects [get_ports [string map {[ \\[ ] \\]} $name]]]
        if {[$bterm getIoType] eq "INPUT"} {
            set buffer [insert_buffer -buffer_cell $port_buffer -net $net -location $location \
                -buffer_name ${label}_eco_buffer -net_name ${label}_eco]
        } else {
            set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [string map {[ \\[ ] \\]} $name]] \
                -location $location -buffer_name ${label}_eco_buffer -net_name ${label}_eco]
        }
        dict set kept $name [$block findInst [get_full_name $buffer]]
    }

    # The kept port buffers move to the top row, below their pins.
    set top_row [lindex [$block getRows] 0]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
            set top_row $row
        }
    }
    dict for {name inst} $kept {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set width [[$inst getMaster] getWidth]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
        $inst setLocation $x [[$top_row getBBox] yMin]
        $inst setOrient [$top_row getOrient]
        $inst setPlacementStatus PLACED
    }

    # REPAIR SCOPE
    # Every instance and net outside the q_ paths is marked dont_touch while
    # the repairs run, so that they buffer and size only the q_ nets, their
    # port buffers and the logic cells that drive the outputs. The marks that
    # the base carries stay.
    set open_nets {}
    set open_insts {}
    dict for {name inst} $kept {
        dict set open_insts $inst 1
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
                dict set open_nets [$term getNet] 1
            }
        }
    }
    foreach bterm $query_ports {
        dict set open_nets [$bterm getNet] 1
        if {[$bterm getIoType] eq "OUTPUT"} {
            set buffer [dict get $kept [$bterm getName]]
            set driver [net_driver [[input_term $buffer] getNet]]
            if {$driver ne "NULL" && ![[$driver getMaster] isSequential]} {
                dict set open_insts $driver 1
            }
        }
    }
    set marked {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && ![dict exists $open_insts $inst]} {
            $inst setDoNotTouch 1
            lappend marked $inst
        }
    }
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] && ![dict exists $open_nets $net]} {
            $net setDoNotTouch 1
            lappend marked $net
        }
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # REPAIR
    # Setup at the slow corner and hold at the fast one, as the base was
    # repaired, on estimated wires. The constraints are read again once the
    # wires are estimated, because the port budgets count from the register
    # nearest the mean clock arrival. The report step times the routed result
    # at each corner alone.
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    estimate_parasitics -placement
    source flow/common/constraints.tcl
    repair_design -max_wire_length $eco_wire_length
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
    foreach object $marked {
        $object setDoNotTouch 0
    }

    # PLACEMENT
    # Only new, moved and resized cells are legalized: the others are locked.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict exists $open_insts $inst]
            || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # ROUTING
    # The nets of every changed cell and of the moved pins lose their wires
    # and are routed again.
    set rerouted {}
    foreach inst $changed {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $rerouted} {
                lappend rerouted $net
            }
        }
    }
    foreach net [concat [lmap bterm $query_ports {$bterm getNet}] $bypassed] {
        if {$net ne "NULL" && $net ni $rerouted} {
            lappend rerouted $net
        }
    }
    foreach net $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -or_seed $route_seed \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1

    # FILLERS AND CHECKS
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    set drc_report $build_dir/reports/eco_drc.rpt
    detailed_route -check_only -output_drc $drc_report
    set handle [open $drc_report]
    set drc_count [regexp -all {violation type} [read $handle]]
    close $handle
    if {!$drc_count && [file size $drc_report]} {
        error "eco: $drc_report holds no marker in the expected form"
    }
    set antenna_violations [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
    set wiring_faults [check_wiring]
    source flow/common/flow_checks.tcl

    # CHANGES
    # Cells against the base by kind, fillers and taps aside.
    set counts [dict create]
    set present [dict create]
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set present $name 1
        if {![dict exists $base_cells $name]} {
            dict incr counts "added $master"
            continue
        }
        lassign [dict get $base_cells $name] base_master base_location
        if {$base_master ne $master} {
            dict incr counts "resized $base_master to $master"
        }
        if {$base_location ne [$inst getLocation]} {
            dict incr counts "moved $master"
        }
    }
    dict for {name data} $base_cells {
        if {![dict exists $present $name]} {
            dict incr counts "removed [lindex $data 0]"
        }
    }
    set file [open $build_dir/reports/eco_changes.txt w]
    foreach key [lsort [dict keys $counts]] {
        puts $file [format "%-60s %5d" $key [dict get $counts $key]]
    }
    close $file

    # DATABASE
    write_db $build_dir/eco.odb
    write_def $build_dir/eco.def
    write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $build_dir/eco.v
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics
    write_spef $build_dir/eco.spef

    set verdict "eco: [llength $removed] buffers removed, [llength $changed] cells placed anew, [llength $rerouted] nets rerouted, $drc_count DRC markers, $antenna_violations antenna violations, $wiring_faults wiring faults"
    puts $verdict
    if {$drc_count || $antenna_violations || $wiring_faults} {
        error $verdict
    }
}

# REPORT
# Each corner alone, both modes, as sign-off times them, and the worst path
# of each revision C interface in the functional mode.

if {$step eq "report"} {
    set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports"}]
    file mkdir $report_dir
    set file [open $report_dir/eco_$corner.txt w]
    foreach mode {func shift} {
        set_mode $mode
        puts $file [format "%-8s %-6s setup WNS %7.1f ps  TNS %10.1f ps" $corner $mode [worst_slack -max] [total_negative_slack -max]]
        puts $file [format "%-8s %-6s hold  WNS %7.1f ps  TNS %10.1f ps" $corner $mode [worst_slack -min] [total_negative_slack -min]]
    }
    set_mode func
    set interfaces [dict create \
        q_in [list -from [get_ports {q_req_valid q_req_index* q_resp_ready}]] \
        q_out [list -to [get_ports {q_req_ready q_resp_valid q_resp_index* q_resp_data*}]] \
        out_in [list -from [get_ports out_ready]] \
        out_out [list -to [get_ports {out_valid out_data* out_word_*}]]]
    set paths $report_dir/eco_${corner}_ports.txt
    file delete $paths
    dict for {name selection} $interfaces {
        foreach {check side} {setup max hold min} {
            set path_end [lindex [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
            set slack [get_property $path_end slack]
            set endpoint [get_full_name [get_property $path_end endpoint]]
            puts $file [format "%-8s %-8s %-5s worst %7.1f ps at %s" $corner $name $check $slack $endpoint]
            report_checks {*}$selection -path_delay $side -digits 1 >> $paths
        }
    }
    close $file
    puts [exec cat $report_dir/eco_$corner.txt]
}
