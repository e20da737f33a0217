set source_dir $::env(SOURCE_DIR)
set out_dir $::env(OUT_DIR)
set revision $::env(REVISION)
set view $::env(VIEW)
file mkdir $out_dir

# DATABASE AND LIBRARIES
# The platform script loads the slice views for the level qt_top, which both
# revisions are.
read_db $source_dir/eco.odb
source flow/common/platform.tcl
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# so the parasitics are read before the constraints that choose it. The
# constraints are written from a session with every corner loaded, where
# that register is the one nearest the mean at all of them.
if {[llength $corners] > 1} {
    foreach corner_name $corners {
        read_spef -corner $corner_name $source_dir/eco.spef
    }
} else {
    read_spef $source_dir/eco.spef
}

# CONSTRAINTS
# The revision's own files. The timing view is written without the port
# drivers, because the model would count the clock driver into every arc.
set level $::env(CONSTRAINTS)
if {$view eq "timing"} {
    set ::env(NO_DRIVERS) 1
}
source flow/common/constraints.tcl

# TIMING VIEW
# The scan ports are freed, so that one view serves the chip in both modes.
if {$view eq "timing"} {
    unset_case_analysis [get_ports {scan_en scan_in*}]
    write_timing_model -library_name qt_top_${revision}_$corner -cell_name qt_top $out_dir/qt_top_$corner.lib
}

# PHYSICAL VIEW
# Every layer is closed over the die but for a strip along the edges, where
# the shapes are kept as drawn and unbloated, so that the chip's router
# reaches each pin from outside on its own track.
if {$view eq "timing" && $corner eq "slow"} {
    write_abstract_lef -bloat_factor 0 -edge_detail $::env(EDGE_DETAIL) $out_dir/qt_top.lef
}

# CONSTRAINTS OF THE MODE
# Written as sign-off reads the mode, drivers included, with the register
# that each port budget counts from named, so that the file stands alone.
if {$view eq "constraints"} {
    set sdc_file $out_dir/qt_top_$mode.sdc
    write_sdc -digits 3 $sdc_file

    # With several corners loaded, every driver names the slow corner's
    # library, which no other corner's session has, and each SRAM derate is
    # written once for each corner's copy of its library. The cell name alone
    # serves every corner, and one derate line is kept.
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    set count [regsub -all {(set_driving_cell) -library \S+} $text {\1} text]
    set lines {}
    set derates {}
    foreach line [split $text "\n"] {
        if {[string match set_timing_derate* $line]} {
            if {$line in $derates} {
                continue
            }
            lappend derates $line
        }
        lappend lines $line
    }
    set handle [open $sdc_file w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    puts "constraints: $mode written, $count drivers freed of their library, [llength $derates] derates"
}
