set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set mid_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set slice_east 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qt_slice"} {
        set slice_east [expr {max($slice_east, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}

# EDGES
# The out_ pins stay within the span so that out_ready reaches the whole
# output buffer in the cycle. The q_ pins take the south edge of the east
# region, below the query boundary registers.
set_io_pin_constraint -pin_names [get_ports in_*] \
    -region left:[expr {$mid_y - $ingress_pin_span / 2}]-[expr {$mid_y + $ingress_pin_span / 2}]
set_io_pin_constraint -pin_names [get_ports {clk qclk rst_n qrst_n scan_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports out_*] \
    -region right:[expr {$mid_y - $egress_pin_span / 2}]-[expr {$mid_y + $egress_pin_span / 2}]
set_io_pin_constraint -pin_names [get_ports q_*] \
    -region bottom:[expr {$slice_east + $pin_corner_margin}]-[expr {$die_width - $pin_corner_margin}]
place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer -corner_avoidance $pin_corner_margin
