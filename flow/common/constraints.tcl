# MODE AND FILES
# A timing view is written without the port drivers (NO_DRIVERS), because the
# model would count the clock driver into every arc.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_files [list constraints/${level}_$mode.sdc]
if {![info exists ::env(NO_DRIVERS)]} {
    lappend sdc_files constraints/${level}_drivers.sdc
}

# STRICT QUERIES
# A query in the constraints that finds nothing stops the stage, so that a
# renamed port or register cannot leave a path untimed without notice.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::strict_QUERY {*}$args]
        if {![llength $found]} {
            error "constraints: QUERY $args matches nothing"
        }
        return $found
    }]
}
foreach sdc $sdc_files {
    read_sdc $sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::strict_$query $query
}
