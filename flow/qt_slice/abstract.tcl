set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
source flow/common/platform.tcl
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
source flow/common/constraints.tcl
file mkdir $build_dir/abstract

# TIMING VIEW
# The constraints are read without the port drivers, because the model would
# count the clock driver into every arc. The scan ports are freed, so that one
# view serves the top in both modes. Before the clock tree the clock is ideal,
# so the view carries no insertion delay yet. A routed slice is timed on its
# extracted wires.
unset_case_analysis [get_ports {scan_en scan_in*}]
if {$stage eq "final"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name qt_slice_$corner $build_dir/abstract/qt_slice_$corner.lib

# PHYSICAL VIEW
# The outline and pins are the same at every corner, so the slow session
# writes the LEF.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/qt_slice.lef

    # PIN EDGE
    # The bloated obstruction spans the slice's straps, which end a few nm
    # past the outline, and so covers every M5 pin on the south edge; the
    # top's router then drops vias onto the pins through it. Every layer's
    # obstruction is cut back to the outline, and on M5 and M6 it starts a
    # strip above the pin edge, so the pins are open from outside. The M5
    # straps that cross the strip are written as obstructions of their own.
    set pin_strip 0.3
    set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
    set strip_straps {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                    continue
                }
                if {[ord::dbu_to_microns [$box yMin]] < $pin_strip} {
                    lappend strip_straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
                }
            }
        }
    }

    set lef_file $build_dir/abstract/qt_slice.lef
    set handle [open $lef_file r]
    set lines [split [read $handle] "\n"]
    close $handle
    set in_obstruction 0
    set layer ""
    set trimmed {}
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set in_obstruction 1
        }
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set bottom [expr {$layer in {M5 M6} ? $pin_strip : 0.0}]
            set line "${indent}RECT  $x0 [expr {max($y0, $bottom)}] $x1 [expr {min($y1, $die_top)}] ;"
            if {$layer eq "M5"} {
                foreach strap $strip_straps {
                    lappend trimmed "${indent}RECT  [lindex $strap 0] 0 [lindex $strap 1] $pin_strip ;"
                }
            }
        }
        lappend trimmed $line
    }
    set handle [open $lef_file w]
    puts -nonewline $handle [join $trimmed "\n"]
    close $handle
}
