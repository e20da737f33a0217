# FLOORPLAN
set core_utilization 0.53       ;# cells after the scan swap, taps and SRAMs over the core
set core_aspect 1.0             ;# height over width
set macro_halo 2.0              ;# um kept free of rows around each SRAM
set tap_distance 25.0           ;# um between taps in a row, for 30 um to a tap
set pin_layer M5
set pin_edge_margin 4.0         ;# um kept free of pins at each end of a half edge

# POWER GRID
# The M1 and M2 rails have about 70 and 46 ohm/um, so the M5 straps stand
# 2.7 um apart. At 5.4 um a cell at the end of a channel row lost 1.4% of the
# supply, against the 1% that the slice may lose.
set rail_width 0.018            ;# M1 and M2 rails over the cell power pins
set strap_m5 {width 0.120 spacing 0.168 pitch 2.700 offset 1.000}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 1.350}

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# PLACEMENT
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.62          ;# target density of the global placement
