# CLOCK FIGURES
# Setup and hold of every corner, then for each clock the arrival at its
# registers, its SRAMs and the slices' clock pins, into $corner_report. A
# slice's pin should be reached earlier than the registers by the slice's own
# insertion delay, which comes from the max_clock_tree_path arc of its slow view
# at the slew of the pin. With several corners loaded, a pin's late arrival is
# the slow corner's and its early arrival the fast corner's.
proc slice_insertion_delay {lib_file slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set pin_at [string first {pin("clk")} $text]
    set arc_at [string first max_clock_tree_path $text $pin_at]
    regexp -start $arc_at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set template_at [string first "lu_table_template($template)" $text]
    regexp -start $template_at {index_1\("([^"]+)"\)} $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set last [expr {[llength $slews] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $slews $i+1]} {incr i} {}
    set fraction [expr {($slew - [lindex $slews $i]) / ([lindex $slews $i+1] - [lindex $slews $i])}]
    return [expr {[lindex $values $i] + $fraction * ([lindex $values $i+1] - [lindex $values $i])}]
}

set lines {}
foreach corner_name $corners {
    set scene [sta::find_scene $corner_name]
    lappend lines [format "%-8s setup WNS %7.1f ps  TNS %9.1f ps" $corner_name \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    lappend lines [format "%-8s hold  WNS %7.1f ps  TNS %9.1f ps" $corner_name \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

set clock_faults {}
foreach clock {clk qclk} {
    set register_pins {}
    set sram_pins {}
    set slice_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        switch -glob [get_property $cell ref_name] {
            SDFH* {
                lappend register_pins $pin
            }
            fakeram* {
                lappend sram_pins $pin
            }
            qt_slice {
                lappend slice_pins $pin
            }
        }
    }
    foreach edge {max min} {
        set arrivals [lmap pin $register_pins {get_property $pin arrival_${edge}_rise}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend lines [format "%s %s arrival at %d registers %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
            $clock [expr {$edge eq "max" ? "late" : "early"}] [llength $arrivals] $low $high $mean [expr {$high - $low}]]
        foreach pin $sram_pins {
            set arrival [get_property $pin arrival_${edge}_rise]
            lappend lines [format "    SRAM %s at %.1f ps, %+.1f ps from the register mean" \
                [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
            if {$edge eq "max" && abs($arrival - $mean) > $clock_max_skew} {
                lappend clock_faults "[get_full_name $pin] is clocked [format %+.1f [expr {$arrival - $mean}]] ps from the registers' mean"
            }
        }
        set corner_name [expr {$edge eq "max" ? [lindex $corners 0] : [lindex $corners end]}]
        foreach pin $slice_pins {
            set arrival [get_property $pin arrival_${edge}_rise]
            set slew [get_property $pin slew_${edge}_rise]
            set inside [slice_insertion_delay $::env(BUILD_ROOT)/qt_slice/abstract/qt_slice_$corner_name.lib $slew]
            lappend lines [format "    slice %s at %.1f ps with %.1f ps of slew, %.1f ps inside, %+.1f ps from the register mean" \
                [get_full_name $pin] $arrival $slew $inside [expr {$arrival + $inside - $mean}]]
            if {$edge eq "max" && abs($arrival + $inside - $mean) > $clock_max_skew} {
                lappend clock_faults "[get_full_name $pin] leads its registers by [format %.1f [expr {$arrival + $inside - $mean}]] ps"
            }
        }
    }
}

set file [open $corner_report w]
puts $file [join $lines \n]
close $file
foreach corner_name $corners {
    report_clock_skew -corner $corner_name -digits 1 >> $corner_report
    report_clock_skew -hold -corner $corner_name -digits 1 >> $corner_report
    report_clock_latency -corner $corner_name -digits 1 >> $corner_report
}
puts [join $lines \n]
