# CORNER FIGURES
# Setup and hold of every corner of the session, then the clock arrival at
# the register and SRAM clock pins, into $corner_report. With several corners
# loaded, a pin's late arrival is the slow corner's and its early arrival the
# fast corner's, derates included.
set lines {}
foreach corner_name $corners {
    set scene [sta::find_scene $corner_name]
    lappend lines [format "%-8s setup WNS %7.1f ps  TNS %9.1f ps" $corner_name \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    lappend lines [format "%-8s hold  WNS %7.1f ps  TNS %9.1f ps" $corner_name \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

set register_pins {}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend sram_pins "[$inst getName]/clk"
    } elseif {[string match SDFH* [$master getName]]} {
        lappend register_pins "[$inst getName]/CLK"
    }
}
foreach edge {max min} {
    set arrivals [lmap pin $register_pins {get_property [get_pins $pin] arrival_${edge}_rise}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set srams [lmap pin $sram_pins {format %.1f [get_property [get_pins $pin] arrival_${edge}_rise]}]
    lappend lines [format "clock %s arrival at %d registers %.1f to %.1f ps, mean %.1f ps, spread %.1f ps; SRAMs %s ps" \
        [expr {$edge eq "max" ? "late" : "early"}] [llength $arrivals] $low $high $mean [expr {$high - $low}] [join $srams ", "]]
}

set file [open $corner_report w]
puts $file [join $lines \n]
close $file
foreach corner_name $corners {
    report_clock_skew -corner $corner_name -digits 1 >> $corner_report
    report_clock_skew -hold -corner $corner_name -digits 1 >> $corner_report
}
puts [join $lines \n]
