set build_dir $::env(BUILD_DIR)
set step $::env(ECO_STEP)
set eco_dir $build_dir/eco
file mkdir $eco_dir
set stage [expr {$step eq "report" ? "eco" : "final"}]
read_db $build_dir/$stage.odb
source flow/common/platform.tcl
source flow/qt_top/config.tcl
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# so the parasitics are read before the constraints that choose it.
if {$step ne "edit"} {
    read_spef $build_dir/$stage.spef
}
source flow/common/constraints.tcl

# The routed repair judges port paths in a session with both corners loaded,
# where each port budget counts from one register for both corners. Sign-off
# picks that register at each corner alone, so the router's view of the in_
# ports is off by tens of picoseconds: it buffers them for hold that sign-off
# does not see, and then misses setup at the slow corner. This stage measures
# each late endpoint at the slow corner and its hold at the fast corner, each
# in a session of its own as sign-off does, and removes hold cells that the
# hold slack can spare. It also finds the hold misses that the router did not
# see, and gives each a delay cell where the slow corner's setup slack allows.

set eco_setup_target 5.0        ;# ps of setup slack sought at the slow corner
set eco_hold_keep 5.0           ;# ps of hold slack left at the fast corner
set eco_hold_target 3.0         ;# ps of hold slack sought at the fast corner
# Delay of each hold cell at the fast and the slow corner, in ps, as the
# routed top measured them on single loads.
set eco_delay_cells {
    HB1xp67_ASAP7_75t_L {12 29}
    HB2xp67_ASAP7_75t_L {18 46}
    HB3xp67_ASAP7_75t_L {24 62}
    HB4xp67_ASAP7_75t_L {30 80}
}

proc data_cells {path_end} {
    set start [get_full_name [$path_end startpoint]]
    set cells {}
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {$name eq $start} {
            break
        }
        set inst [$pin instance]
        if {$inst ne "NULL" && [string match HB* [get_property $inst ref_name]] && [get_property $pin direction] eq "output"} {
            lappend cells [get_full_name $inst]
        }
    }
    return $cells
}

proc cell_delay {name min_max} {
    set inst [get_cells $name]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    return [expr {[get_property $output arrival_$min_max] - [get_property $input arrival_$min_max]}]
}

proc set_mode {mode} {
    unset_case_analysis [get_ports {scan_en scan_in*}]
    set ::env(MODE) $mode
    uplevel #0 {source flow/common/constraints.tcl}
}

proc endpoint_object {name} {
    return [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
}

# SLOW CORNER
# Endpoints under the target slack, and the hold cells on their paths.
if {$step eq "slow"} {
    set file [open $eco_dir/slow.tcl w]
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_setup_target] {
        set endpoint [get_full_name [$path_end pin]]
        set cells {}
        foreach cell [data_cells $path_end] {
            lappend cells $cell [cell_delay $cell max]
        }
        set slack [get_property [endpoint_object $endpoint] slack_max]
        puts $file [list dict set late $endpoint [list slack $slack cells $cells]]
        incr count
    }
    close $file
    puts "eco: $count endpoints under $eco_setup_target ps of setup slack at the slow corner"
}

# FAST CORNER
# Hold slack of each late endpoint in both modes, and the delay of its hold
# cells.
if {$step eq "fast"} {
    set late {}
    source $eco_dir/slow.tcl
    set hold {}
    set short {}
    foreach mode {func shift} {
        set_mode $mode
        dict for {endpoint data} $late {
            set slack [get_property [endpoint_object $endpoint] slack_min]
            if {![dict exists $hold $endpoint] || $slack < [dict get $hold $endpoint]} {
                dict set hold $endpoint $slack
            }
        }
        foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_hold_target] {
            set endpoint [get_full_name [$path_end pin]]
            set slack [get_property [endpoint_object $endpoint] slack_min]
            if {![dict exists $short $endpoint] || $slack < [dict get $short $endpoint]} {
                dict set short $endpoint $slack
            }
        }
    }
    set_mode func
    set file [open $eco_dir/fast.tcl w]
    dict for {endpoint slack} $short {
        puts $file [list dict set short $endpoint $slack]
    }
    dict for {endpoint data} $late {
        set cells {}
        foreach {cell delay} [dict get $data cells] {
            lappend cells $cell [cell_delay $cell min]
        }
        puts $file [list dict set early $endpoint [list hold [dict get $hold $endpoint] cells $cells]]
    }
    close $file
    puts "eco: [dict size $short] endpoints under $eco_hold_target ps of hold slack at the fast corner"
}

# SETUP OF THE HOLD MISSES
# The slow corner's setup slack of each endpoint that misses hold, in both
# modes.
if {$step eq "setup"} {
    set short {}
    source $eco_dir/fast.tcl
    set room {}
    foreach mode {func shift} {
        set_mode $mode
        dict for {endpoint slack} $short {
            set setup [get_property [endpoint_object $endpoint] slack_max]
            if {![dict exists $room $endpoint] || $setup < [dict get $room $endpoint]} {
                dict set room $endpoint $setup
            }
        }
    }
    set file [open $eco_dir/setup.tcl w]
    dict for {endpoint setup} $room {
        puts $file [list dict set room $endpoint $setup]
    }
    close $file
}

# EDIT
# The slowest hold cells go first, while the hold slack left stays above its
# margin and until setup reaches its target. A cell must drive one pin, so
# that no other path loses its delay.
if {$step eq "edit"} {
    set late {}
    set early {}
    set short {}
    set room {}
    source $eco_dir/slow.tcl
    source $eco_dir/fast.tcl
    source $eco_dir/setup.tcl
    # Cells go first where they cost the least hold for the setup they give
    # back. Where that falls short, the whole chain is rebuilt from the
    # smallest delay cell, whose delay grows least from the fast corner to the
    # slow one.
    set removed {}
    set added {}
    set unmended {}
    lassign [dict get $eco_delay_cells HB1xp67_ASAP7_75t_L] small_fast small_slow
    dict for {endpoint data} $late {
        set need [expr {$eco_setup_target - [dict get $data slack]}]
        set hold [dict get $early $endpoint hold]
        set fast_delay [dict get $early $endpoint cells]
        set candidates {}
        foreach {cell delay} [dict get $data cells] {
            set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
            if {[llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] == 1} {
                set cost [dict get $fast_delay $cell]
                lappend candidates [list $cell $delay $cost [expr {$delay / max($cost, 0.1)}]]
            }
        }
        set spare [expr {$hold - $eco_hold_keep}]
        set gained 0.0
        set chosen {}
        foreach candidate [lsort -real -decreasing -index 3 $candidates] {
            lassign $candidate cell delay cost
            if {$gained >= $need} {
                break
            }
            if {$cost <= $spare} {
                lappend chosen $cell
                set spare [expr {$spare - $cost}]
                set gained [expr {$gained + $delay}]
            }
        }
        set chain {}
        if {$gained < $need} {
            set all_slow 0.0
            set all_fast 0.0
            foreach candidate $candidates {
                set all_slow [expr {$all_slow + [lindex $candidate 1]}]
                set all_fast [expr {$all_fast + [lindex $candidate 2]}]
            }
            set missing [expr {$eco_hold_target - ($hold - $all_fast)}]
            set count [expr {max(0, int(ceil($missing / $small_fast)))}]
            set rebuilt [expr {$all_slow - $count * $small_slow}]
            if {$rebuilt > $gained} {
                set chosen [lmap candidate $candidates {lindex $candidate 0}]
                set chain [lrepeat $count HB1xp67_ASAP7_75t_L]
                set gained $rebuilt
            }
        }
        foreach cell $chosen {
            if {$cell ni $removed} {
                lappend removed $cell
            }
        }
        if {[llength $chain] && [string first / $endpoint] >= 0} {
            lappend added [list [get_pins $endpoint] $chain]
        }
        if {$gained < $need} {
            lappend unmended [format "%s (%.1f ps short)" $endpoint [expr {$need - $gained}]]
        }
    }
    puts "eco: removing [llength $removed] hold cells"
    foreach endpoint $unmended {
        puts "eco: setup not mended on $endpoint"
    }

    # Hold misses take the smallest delay cell that mends them, or a chain of
    # the largest, within the setup slack at the slow corner. An output port
    # keeps its port buffer as its driver, so the cell goes ahead of it.
    dict for {endpoint slack} $short {
        if {[dict exists $late $endpoint]} {
            continue
        }
        set need [expr {$eco_hold_target - $slack}]
        set allowed [expr {[dict get $room $endpoint] - $eco_setup_target}]
        set chain {}
        foreach {cell delays} $eco_delay_cells {
            if {[lindex $delays 0] >= $need} {
                set chain [list $cell]
                break
            }
        }
        if {![llength $chain]} {
            set largest [lindex $eco_delay_cells end-1]
            set count [expr {int(ceil($need / [lindex [dict get $eco_delay_cells $largest] 0]))}]
            set chain [lrepeat $count $largest]
        }
        set slow_cost 0.0
        foreach cell $chain {
            set slow_cost [expr {$slow_cost + [lindex [dict get $eco_delay_cells $cell] 1]}]
        }
        if {$slow_cost > $allowed} {
            lappend unmended [format "%s (hold %.1f ps, setup room %.1f ps)" $endpoint $slack $allowed]
            puts "eco: no room for a delay cell on $endpoint"
            continue
        }
        if {[string first / $endpoint] < 0} {
            set driver [get_pins -of_objects [get_nets -of_objects [get_ports $endpoint]] -filter "direction == output"]
            set load [get_pins -of_objects [$driver instance] -filter "direction == input"]
        } else {
            set load [get_pins $endpoint]
        }
        lappend added [list $load $chain]
    }
    puts "eco: adding delay cells on [llength $added] endpoints"

    # The nets on each side of a removed cell join; the joined net is routed
    # anew, with the loads that the cells drove.
    remove_fillers
    global_route -start_incremental
    set loads {}
    foreach cell $removed {
        set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            if {[get_full_name [$pin instance]] ni $removed} {
                lappend loads $pin
            }
        }
    }
    if {[llength $removed]} {
        remove_buffers {*}[get_cells $removed]
    }
    set block [ord::get_db_block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend fixed $inst
        }
    }
    set number 0
    foreach entry $added {
        lassign $entry load chain
        foreach cell $chain {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name eco_hold_$number -net_name eco_hold_net_$number]
            if {[catch {get_full_name $buffer} name]} {
                set name [$buffer getName]
            }
            lappend loads $load
            set load [get_pins -of_objects [get_cells $name] -filter "direction == input"]
            lappend loads $load
            incr number
        }
    }

    # Only the new cells move: the others are locked around legalization.
    foreach inst $fixed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    set rerouted {}
    foreach pin $loads {
        set net [get_nets -of_objects $pin]
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net getName] ni $rerouted} {
            lappend rerouted [$db_net getName]
            set wire [$db_net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental
    detailed_route -or_seed $route_seed \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $eco_dir/route_drc.rpt -verbose 1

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

    # DATABASE
    write_db $build_dir/eco.odb
    write_def $build_dir/eco.def
    write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $build_dir/eco.v
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics
    write_spef $build_dir/eco.spef

    set verdict "eco: [llength $removed] hold cells removed, $number delay cells added, [llength $rerouted] nets rerouted, $drc_count DRC markers, $antenna_violations antenna violations, $wiring_faults wiring faults"
    puts $verdict
    if {$drc_count || $antenna_violations || $wiring_faults} {
        error $verdict
    }
}

# REPORT
# Each corner alone, both modes, as sign-off times them.
if {$step eq "report"} {
    read_spef $build_dir/eco.spef
    set file [open $build_dir/reports/eco_$corner.txt w]
    foreach mode {func shift} {
        set_mode $mode
        puts $file [format "%-8s %-6s setup WNS %7.1f ps  TNS %10.1f ps" $corner $mode [worst_slack -max] [total_negative_slack -max]]
        puts $file [format "%-8s %-6s hold  WNS %7.1f ps  TNS %10.1f ps" $corner $mode [worst_slack -min] [total_negative_slack -min]]
    }
    close $file
    puts [exec cat $build_dir/reports/eco_$corner.txt]
    set_mode func
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $build_dir/reports/eco_${corner}_paths.txt
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $build_dir/reports/eco_${corner}_hold.txt
}
