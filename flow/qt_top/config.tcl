# FLOORPLAN
set aspect 1.2                  ;# die width over height
set slice_channel 12.0          ;# um between the slices of the 2 x 2 block
set band_height 55.0            ;# um of each band between the slice block and the die edge
set core_margin 1.08            ;# um from die to core on every side, four rows
set west_width 36.0             ;# um for ingress and expander, west of the map banks
set map_column 30.0             ;# um of logic between the two columns of map banks
set map_gap 10.0                ;# um between the map banks and the slice block
set east_min_width 55.0         ;# um that egress, query and the revision C buffers need
set slice_grid 0.432            ;# um, the site width and the M5 pitch both divide it
set slice_halo 4.0              ;# um kept free of rows around the slice block
set slice_pin_halo 3.0          ;# um kept free of rows along a slice's pin edge
set bank_halo 2.0               ;# um kept free of rows around each map bank
set tap_distance 25.0           ;# um between taps in a row, for 30 um to a tap
set row_min_width 5.0           ;# um, shorter row pieces are dropped

# PINS
set hor_pin_layer M4
set ver_pin_layer M5
set ingress_pin_span 220.0      ;# um of the west edge, centred, for the in_ pins
set egress_pin_span 100.0       ;# um of the east edge, centred, for the out_ pins
set pin_corner_margin 4.0       ;# um kept free of pins at each die corner

# POWER GRID
set rail_width 0.018
set strap_m5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
# A row that starts at a map bank's halo meets its first M5 strap up to 5.4 um
# away, and its M1 and M2 rails (70 and 46 ohm/um) carry the current of the
# cells at its end that far: a trunk clock buffer at such a row start beside
# the east map banks was 4.5 um from its via and 2.025% down on VDD, over the
# top's 2%. A pair of straps therefore stands just inside each row end at the
# banks. Halving the pitch everywhere instead moved the clock trunks' routes
# and the skew at FF to 30.4 ps, over its budget.
set row_end_strap_inset 0.3     ;# um from the halo edge to the pair
set row_end_strap_span 0.312    ;# um that a pair of M5 straps covers
set strap_m6 {width 0.288 spacing 0.096 pitch 10.800 offset 0.513}
set strap_m7 {width 0.544 spacing 0.288 pitch 10.800 offset 2.000}
# Fed at bumps 61 um apart for each rail, M8 and M9 at a 21.6 um pitch left
# the middle of a slice 2.29% down on VDD; at 10.8 um they carry the current
# sideways at half the resistance.
set strap_m8 {width 1.600 spacing 1.600 pitch 10.800 offset 4.000}
set strap_m9 {width 1.600 spacing 1.600 pitch 10.800 offset 4.000}
set cut_pitch_m6_m7 0.080       ;# um, the deck wants 45 nm between V6 cuts, the LEF only 34
set cut_pitch_m8_m9 0.114       ;# um, denser V8 arrays fail the GDS wire check

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# PLACEMENT
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.55          ;# target density of the global placement
set region_density 0.60         ;# unit cells over region area in global placement
set ingress_region_width 12.0   ;# um from the west core edge
set egress_region_width 34.0    ;# um from the east core edge
set query_region_width 22.0     ;# um west of the egress region
set neighbour_fanout 24         ;# nets with more pins draw no cell into a region
set port_reach 20.0             ;# um from a region within which a port draws its buffer in

# SCAN
# Chains 0 to 7 run inside the slices, two to a slice, and pass through the
# top. The top's own flops make chains 8 to 10 on clk and chain 11 on qclk.
set scan_chains {clk {8 9 10} qclk {11}}
set scan_end_excluded {*.meta*} ;# synchronizer first stages may not end a chain
set scan_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
set sram_gate_reach 10.0        ;# um from an SRAM clock pin to its clock gate
# As in the slice, the port skew limit of 30 ps sets the tree's own. The
# slices are sinks whose own insertion delay the builder takes from their
# timing views, so their clock pins are reached that much earlier.
set clock_wire_layer M5
set clock_max_skew 25.0         ;# ps
# Routing moves whole branches behind clock gates by up to 9 ps from the
# register mean, so the skew over the registers is held to a budget of its
# own, derived in the specification.
set clock_skew_budget 30.0      ;# ps
set clock_sink_slew 60.0        ;# ps at register clock pins, slow corner
# Each port path loses 10% of the clock latency to the derates, once at each
# end, so the tree is built of the fastest buffers. With these the mean
# latency at the slow corner fell from 517 to 461 ps, and the in_ ports
# routed with 25 ps of setup and 7 ps of hold slack in place of -150 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# TIMING REPAIR
set setup_margin 10.0           ;# ps
set hold_margin 2.0             ;# ps, on top of the 8 ps hold uncertainty
set routed_hold_margin 6.0      ;# ps, on extracted wires, as in the slice
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING AND FILL
set route_seed 7                ;# router's random choices, fixed so that runs repeat
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
