# FLOORPLAN
set core_utilization 0.53       ;# cells after the scan swap, taps and SRAMs over the core
# The outline was fixed at RTL freeze. A later RTL change keeps it, and the
# floorplan stops if the cells no longer fit it within two points of the plan.
set outline_rows 468
set outline_sites 2344
set outline_tolerance 0.02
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
set route_seed 7                ;# router's random choices, fixed so that runs repeat
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# PLACEMENT
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.62          ;# target density of the global placement

# SCAN
# The slice has one clock and stitches its two chains to its own scan pins.
# The synchronizer wrappers name their first stage meta.
set scan_chains {clk {0 1}}     ;# chain indexes of each clock port
set scan_end_excluded {*.meta*} ;# flops that may not end a chain

# CLOCK TREE
set sram_gate_reach 10.0        ;# um from an SRAM clock pin to its clock gate
# Port registers must sit within 30 ps of the mean clock arrival at every
# corner, so the whole tree is held to 25 ps of skew. Sign-off limits the
# clock pin slew to 60 ps at the typical corner, which a 60 ps aim at the slow
# corner meets with room.
# The SRAM clock gates stand at the far edge from the clock pin, and the
# builder balances their extra stage by delaying register branches. With the
# regular buffers and a bound of 25 ps that gave 28.1 ps of skew and a mean
# insertion of 200 ps, and with a bound of 20 ps 223 ps, which the top has
# to match on every path. The fastest buffers, as at the top, bring it to
# 167 ps with 21.5 ps of skew.
set clock_wire_layer M5         ;# clock wires are estimated on M5, where they route
set clock_max_skew 20.0         ;# ps
set clock_skew_budget 25.0      ;# ps over the registers, the layout target
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_sink_slew 60.0        ;# ps at register clock pins, slow corner

# TIMING REPAIR
# Routing costs setup at the slow corner and sign-off extracts afresh, so the
# repairs keep some slack in hand at both corners. The setup repair stops once
# every path has its margin, so the margin is what the slice keeps for flat
# timing: with 10 ps the counters' carry paths routed at +30 ps.
set setup_margin 80.0           ;# ps
set hold_margin 2.0             ;# ps, on top of the 8 ps hold uncertainty
# Flat timing loses 4 to 6 ps of hold inside the slice, so the routed repair
# keeps 6 ps, where 2 ps left the slice at +3.6 ps.
set routed_hold_margin 6.0      ;# ps, on extracted wires
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
