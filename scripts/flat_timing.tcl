proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set corner [setting CORNER slow]
set build_root [setting BUILD_ROOT build]
set top_dir [setting TOP_DIR $build_root/qt_top]
set slice_dir [setting SLICE_DIR $build_root/qt_slice]
set top_stage [setting TOP_STAGE final]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set report_dir [setting FLAT_DIR $build_root/flat]/$corner
file delete -force $report_dir
file mkdir $report_dir

# INPUTS
# The cells are timed by the kit's Liberty of this corner, as in the layout
# stages. The slices are timed through their own gates, so the slice's timing
# view is not read.
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner_code}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner_code}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_2048x39.lib
set netlists [list $top_dir/$top_stage.v $slice_dir/final.v]
set parasitics [list $top_dir/$top_stage.spef $slice_dir/final.spef]
foreach file [concat $libraries $netlists $parasitics] {
    if {![file readable $file]} {
        error "flat timing $corner: $file is missing"
    }
}

# DESIGN
# Without LEF the design is linked for timing alone and keeps its hierarchy,
# which read_spef -path needs.
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
if {![link_design -no_black_boxes qt_top]} {
    error "flat timing $corner: a cell of qt_top is neither in Liberty nor in the netlists"
}

# PARASITICS
read_spef [lindex $parasitics 0]
foreach slice $slices {
    read_spef -path $slice [lindex $parasitics 1]
}

# ANNOTATION CHECK
# The extraction leaves out nets that nothing loads (unused adder carries), so
# an unannotated driver fails only where its net has another pin or a port.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially} $line -> partial] && $partial} {
        error "flat timing $corner: $partial drivers are partly annotated\n$annotation"
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    set file [open $report_dir/unannotated.txt w]
    puts $file [join $unannotated \n]
    close $file
    error "flat timing $corner: [llength $unannotated] loaded drivers have no parasitics, listed in $report_dir/unannotated.txt"
}

# MODE FIGURES
# Worst slack, total negative slack and failing endpoints of the mode, then
# the five worst paths that pass a slice pin and the five worst that start and
# end inside one slice.
proc write_worst_paths {file path_ends} {
    set ranked [lmap path_end $path_ends {list [get_property $path_end slack] $path_end}]
    set worst [lmap pair [lrange [lsort -real -index 0 $ranked] 0 4] {lindex $pair 1}]
    with_output_to_variable text {sta::report_path_ends $worst}
    set channel [open $file w]
    puts $channel $text
    close $channel
}

proc report_mode {mode} {
    global corner report_dir slices failures summary
    set figures {}
    foreach {check side} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        set failing [sta::endpoint_violation_count $side]
        lappend figures [format "%s WNS %.1f ps TNS %.1f ps %d failing endpoints" $check $worst $total $failing]
        if {$worst < 0} {
            lappend failures "$mode $check"
        }

        set crossing [find_timing_paths -through [get_pins u_slice*/*] -path_delay $side \
            -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
        write_worst_paths $report_dir/${mode}_${check}_crossing.txt $crossing
        set inside {}
        foreach slice $slices {
            set cells [get_cells $slice/*]
            lappend inside {*}[find_timing_paths -from $cells -to $cells -path_delay $side \
                -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
        }
        write_worst_paths $report_dir/${mode}_${check}_inside.txt $inside
    }
    set line "flat timing $corner $mode: [join $figures {, }]"
    puts $line
    lappend summary $line
}

# FUNCTIONAL MODE
# Constraints are read as the top's layout stages read them, with propagated
# clocks. Note that the port budgets refer to the mean clock arrival over every
# register seen here, the slices' included.
set level [setting CONSTRAINT_LEVEL qt_top]
set ::clock_tree_built 1
set failures {}
set summary {}
set ::env(MODE) func
source flow/common/constraints.tcl
report_mode func

# CLOCK ARRIVAL
# Late and early latency at the flops of the top and of each slice, with the
# SRAMs left out. The spread is the skew within each group.
foreach clock {clk qclk} {
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} {
            continue
        }
        set group top
        regexp {^(u_slice\d)/} [get_full_name $cell] -> group
        dict lappend groups $group $pin
    }
    foreach group [lsort [dict keys $groups]] {
        set pins [dict get $groups $group]
        foreach edge {max min} {
            set arrivals [lmap pin $pins {get_property $pin arrival_${edge}_rise}]
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            lappend summary [format "%-4s %-8s %-5s latency at %5d flops: min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps" \
                $clock $group [expr {$edge eq "max" ? "late" : "early"}] [llength $pins] $low $mean $high [expr {$high - $low}]]
        }
    }
}
report_clock_skew -digits 1 > $report_dir/clock_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/clock_skew.txt
report_clock_latency -digits 1 >> $report_dir/clock_skew.txt

# SHIFT MODE
# The scan inputs keep the functional case analysis unless it is removed.
unset_case_analysis [get_ports scan_in*]
set ::env(MODE) shift
source flow/common/constraints.tcl
report_mode shift

# VERDICT
set file [open $report_dir/summary.txt w]
puts $file [join $summary \n]
close $file
if {[llength $failures]} {
    error "flat timing $corner: negative slack in [join $failures {, }]"
}
