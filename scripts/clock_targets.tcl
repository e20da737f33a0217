# One corner a session, because a session with several corners takes each
# pin's late arrival from the slow corner and its early one from the fast.
unset -nocomplain ::env(CORNERS)
set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $build_dir/$stage.odb
source flow/common/platform.tcl
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/config.tcl"}]
source $settings
set ::clock_tree_built 1
# A revision of the top reads its own constraints.
if {[info exists ::env(CONSTRAINT_LEVEL)]} {
    set level $::env(CONSTRAINT_LEVEL)
}
source flow/common/constraints.tcl
read_spef $build_dir/$stage.spef
set failures 0

proc report_target {name pass detail} {
    global failures corner
    puts [format "clock target %-8s %-22s %s  %s" $corner $name [expr {$pass ? "PASS" : "FAIL"}] $detail]
    if {!$pass} {
        incr failures
    }
}

proc report_figure {name detail} {
    global corner
    puts [format "clock target %-8s %-22s INFO  %s" $corner $name $detail]
}

proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high]
}

# SLICE INSERTION DELAY
# A slice's clock pin is reached earlier than the top's registers by the
# slice's own insertion delay, which its timing view gives as the
# min_clock_tree_path and max_clock_tree_path arcs of pin clk, indexed by the
# slew at the pin.
proc slice_insertion_delay {lib_file arc slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set pin_at [string first {pin("clk")} $text]
    set arc_at [string first "timing_type : $arc" $text $pin_at]
    if {$pin_at < 0 || $arc_at < 0
        || ![regexp -start $arc_at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "clock targets: no $arc arc on pin clk in $lib_file"
    }
    set template_at [string first "lu_table_template($template)" $text]
    regexp -start $template_at {index_1\("([^"]+)"\)} $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set last [expr {[llength $slews] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $slews $i+1]} {incr i} {}
    set fraction [expr {($slew - [lindex $slews $i]) / ([lindex $slews $i+1] - [lindex $slews $i])}]
    return [expr {[lindex $values $i] + $fraction * ([lindex $values $i+1] - [lindex $values $i])}]
}

# PORT REGISTERS
# Registers that take data from an input port or drive an output port. The
# scan ports are held by case analysis in the functional mode, and the reset
# ports are asynchronous with a bound in place of a budget, so none of them
# marks a port register.
set budgeted_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![string match scan_* $name] && $name ni {rst_n qrst_n}} {
        lappend budgeted_inputs $port
    }
}
set port_registers {}
set port_cells [concat [get_fanout -from $budgeted_inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
foreach cell $port_cells {
    dict set port_registers [get_full_name $cell] 1
}

# ARRIVALS
# Every figure is the late arrival of the rising edge at the pin, with the
# extracted wires and the derates of the constraints.
foreach clock [lmap object [all_clocks] {get_full_name $object}] {
    set register_arrivals {}
    set port_arrivals {}
    set sram_arrivals {}
    set slice_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set arrival [get_property $pin arrival_max_rise]
        switch -glob [get_property $cell ref_name] {
            ICG* {}
            fakeram* {
                dict set sram_arrivals [get_full_name $pin] $arrival
            }
            qt_slice {
                lappend slice_pins $pin
            }
            default {
                lappend register_arrivals [list $arrival [get_full_name $cell]]
                if {[dict exists $port_registers [get_full_name $cell]]} {
                    lappend port_arrivals $arrival
                }
            }
        }
    }
    if {![llength $register_arrivals]} {
        report_target $clock/registers 0 "no register clock pin found"
        continue
    }

    # REGISTERS
    set register_arrivals [lsort -real -index 0 $register_arrivals]
    lassign [summary [lmap pair $register_arrivals {lindex $pair 0}]] low mean high
    set skew [expr {$high - $low}]
    report_figure $clock/insertion [format "%d registers, arrival %.1f min, %.1f mean, %.1f max ps" \
        [llength $register_arrivals] $low $mean $high]
    set budget [expr {[info exists clock_skew_budget] ? $clock_skew_budget : $clock_max_skew}]
    report_target $clock/skew [expr {$skew <= $budget}] \
        [format "%.1f ps over the registers (at most %.1f), earliest %s, latest %s" $skew $budget \
            [lindex $register_arrivals 0 1] [lindex $register_arrivals end 1]]
    if {[llength $port_arrivals]} {
        lassign [summary $port_arrivals] port_low port_mean port_high
        report_figure $clock/port_registers [format "%d registers, %+.1f to %+.1f ps from the mean" \
            [llength $port_arrivals] [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
    }

    # SRAMS
    # The clock tree stage holds every SRAM clock within the skew limit of the
    # register mean, and so does this check.
    if {[dict size $sram_arrivals]} {
        set offsets [lmap arrival [dict values $sram_arrivals] {expr {$arrival - $mean}}]
        lassign [summary [dict values $sram_arrivals]] sram_low sram_mean sram_high
        set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
        report_target $clock/srams [expr {$worst <= $clock_max_skew}] \
            [format "%d SRAMs, arrival %.1f min, %.1f mean, %.1f max ps, %+.1f to %+.1f ps from the register mean" \
                [dict size $sram_arrivals] $sram_low $sram_mean $sram_high \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }

    # SLICES
    # The slice's registers are reached at the pin arrival plus the slice's
    # own insertion delay. The latest of them is held to the skew limit
    # around the top's register mean, as the clock tree stage does.
    set slice_lib $::env(BUILD_ROOT)/qt_slice/abstract/qt_slice_$corner.lib
    foreach pin $slice_pins {
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        set inside_min [slice_insertion_delay $slice_lib min_clock_tree_path $slew]
        set inside_max [slice_insertion_delay $slice_lib max_clock_tree_path $slew]
        set offset [expr {$arrival + $inside_max - $mean}]
        report_target $clock/[get_full_name [get_cells -of_objects $pin]] [expr {abs($offset) <= $clock_max_skew}] \
            [format "pin %.1f ps at %.1f ps of slew, slice registers %.1f to %.1f ps, latest %+.1f ps from the register mean" \
                $arrival $slew [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}] $offset]
    }
}

report_clock_latency -include_internal_latency -digits 1

if {$failures} {
    puts "clock target: $failures targets fail at the $corner corner"
    exit 1
}
puts "clock target: all pass at the $corner corner"
