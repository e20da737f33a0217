set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/qt_slice/config.tcl"}]
source $settings
set stage $::env(STAGE)
read_db $::env(BUILD_DIR)/$stage.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report_check {name pass detail} {
    global failures
    puts [format "layout check %-12s %s  %s" $name [expr {$pass ? "PASS" : "FAIL"}] $detail]
    if {!$pass} {
        incr failures
    }
}

proc layer_level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# UTILIZATION
# The target is 53% of the core for cells, taps and SRAMs. The floorplan meets
# it to within the rounding to whole rows and sites, which is under half a
# point, so the settings must hold exactly 0.53 and the slice may read up to
# half a point below. Port buffers and design repair add cells after the
# floorplan (about one point on this slice), so the placed slice may read up
# to three points above. The clock tree and the hold repair on routed wires
# add about 1.7 points more, so the routed slice may read up to four points
# above. Fillers only close the gaps left in the rows and are not counted.
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set highest [expr {$stage eq "final" ? 57.0 : 56.0}]
report_check utilization [expr {$core_utilization == 0.53 && $utilization >= 52.5 && $utilization <= $highest}] \
    [format "setting %.2f, %s %.2f %% (52.5 to %.1f)" $core_utilization $stage $utilization $highest]

# OUTLINE
# Rows of 0.27 um and sites of 0.054 um leave the core within 0.3% of square,
# so 1% is the bound.
set aspect [expr {double([$core dy]) / [$core dx]}]
report_check near_square [expr {$core_aspect == 1.0 && abs($aspect - 1.0) <= 0.01}] \
    [format "setting %.2f, core %.3f x %.3f um, aspect %.4f" $core_aspect \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $aspect]

# KEEP-OUTS
# No row and no cell may reach into the halo around an SRAM.
set halo [expr {round($macro_halo * $dbu)}]
set intrusions {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
            lappend intrusions "row [$row getName] at [$inst getName]"
        }
    }
    foreach cell $cells {
        set c [$cell getBBox]
        if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
            lappend intrusions "cell [$cell getName] at [$inst getName]"
        }
    }
}
report_check keep_outs [expr {$macro_halo > 0 && [llength $macros] == 4 && ![llength $intrusions]}] \
    "halo $macro_halo um, [llength $macros] SRAMs, [llength $intrusions] intrusions [lrange $intrusions 0 2]"

# PINS
# Every signal pin lies on the south edge on the pin layer, inputs on the west
# half and outputs on the east half. Supply pins are M6 straps.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "M6"} {
                    lappend misplaced "$name on $layer"
                }
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set west [expr {$x < $middle}]
            if {[$box yMin] != [$die yMin] || $layer ne $pin_layer} {
                lappend misplaced "$name off the south edge or on $layer"
            } elseif {[$bterm getIoType] eq "INPUT" && !$west} {
                lappend misplaced "input $name on the east half"
            } elseif {[$bterm getIoType] eq "OUTPUT" && $west} {
                lappend misplaced "output $name on the west half"
            }
        }
    }
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
report_check pins [expr {![llength $misplaced]}] \
    "$signal_pins signal pins on $pin_layer, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# SRAM ORIENTATION
# Each SRAM turns its pin edge to a channel of rows and its read data pins to
# the south band. The pin edge is found from the placed pin shapes.
set wrong {}
foreach inst $macros {
    set box [$inst getBBox]
    set pins_x {}
    set data_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[string match rd_out* [[$iterm getMTerm] getName]]} {
            lappend data_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
    }
    set pin_x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
    set facing_west [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x}]
    set probe_x [expr {$facing_west ? [$box xMin] - $halo - $dbu : [$box xMax] + $halo + $dbu}]
    set probe_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set channel_rows 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] <= $probe_x && $probe_x <= [$r xMax] && [$r yMin] <= $probe_y && $probe_y <= [$r yMax]} {
            incr channel_rows
        }
    }
    set data_south [expr {[tcl::mathop::+ {*}$data_y] / [llength $data_y] < $probe_y}]
    if {!$channel_rows || !$data_south} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
report_check orientation [expr {[llength $macros] == 4 && ![llength $wrong]}] \
    "pin edges face channels and read data faces south, wrong: [llength $wrong] $wrong"

# ROUTING LAYERS
# Signals route on M2 to M6, with M1 for pin access alone, and supply straps
# end on M6, so M7 stays free for the top's vertical routes over the slice. Before routing only the settings,
# the pins and the supply shapes can be held to the bound. The routed slice
# must also have every signal wire at or below M6.
proc wire_top_level {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set top 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    $decoder -delete
    return $top
}

set high_shapes 0
set routed_nets 0
set high_nets {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getTechVia] ne "NULL"} {
                set layer [[$sbox getTechVia] getTopLayer]
            } elseif {[$sbox isVia]} {
                set layer [[$sbox getBlockVia] getTopLayer]
            } else {
                set layer [$sbox getTechLayer]
            }
            if {[$layer getRoutingLevel] > [layer_level M6]} {
                incr high_shapes
            }
        }
    }
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr routed_nets
    if {[wire_top_level [$net getWire]] > [layer_level M6]} {
        lappend high_nets [$net getName]
    }
}
set settings_ok [expr {$max_routing_layer eq "M6" && [layer_level $pin_layer] <= [layer_level M6]
    && [layer_level $min_routing_layer] >= [layer_level M2]}]
set wires_ok [expr {$stage ne "final" || ($routed_nets > 0 && ![llength $high_nets])}]
report_check layers [expr {$settings_ok && $wires_ok && !$high_shapes}] [join [list \
    "routing $min_routing_layer to $max_routing_layer, pins on $pin_layer" \
    "$high_shapes special shapes above M6" \
    "$routed_nets routed signal nets, [llength $high_nets] above M6 [lrange $high_nets 0 2]"] ", "]

# SCAN FLOPS
# Every register is an SDFH scan flop whose enable comes from scan_en, straight
# or through the buffers, delay cells and inverter pairs that repair adds.
proc from_port {net port} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [expr {!$inverted}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set scan_flops 0
set plain {}
set loose_enable {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![from_port [[$inst findITerm SE] getNet] scan_en]} {
            lappend loose_enable [$inst getName]
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
report_check scan [expr {$scan_flops > 0 && ![llength $plain] && ![llength $loose_enable]}] \
    "$scan_flops scan flops, [llength $plain] other storage cells [lrange $plain 0 2], [llength $loose_enable] enables off scan_en"

# CHAINS
# Each chain runs from its scan input to its scan output through SI and QN
# pins, with only buffers, delay cells and inverters between flops. Every scan
# flop lies on one chain, the chains differ in length by one flop at most, and
# none ends on a synchronizer's first stage.
proc next_links {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set chain_lengths {}
set chain_faults {}
set on_chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            lappend chain_faults "chain $index breaks after $length flops ([llength $links] ways on)"
            break
        }
        lassign [lindex $links 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} {
                lappend chain_faults "chain $index ends on $target"
            }
            break
        }
        incr length
        set last [$target getName]
        set net [[$target findITerm QN] getNet]
        if {$length > $scan_flops} {
            lappend chain_faults "chain $index loops"
            break
        }
    }
    foreach pattern $scan_end_excluded {
        if {[string match $pattern $last]} {
            lappend chain_faults "chain $index ends on the synchronizer stage $last"
        }
    }
    dict set chain_lengths $index $length
    incr on_chains $length
}
set lengths [dict values $chain_lengths]
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
report_check chains [expr {$balanced && $on_chains == $scan_flops && ![llength $chain_faults]}] \
    "[llength $lengths] chains of [join $lengths {, }] flops, $on_chains of $scan_flops scan flops on them [lrange $chain_faults 0 2]"

# SRAM CLOCK GATES
# Each SRAM is clocked through its own gate, which stands beside its clock
# pin so that the gated net stays short. The clock tree stage places the
# gates by their sinks; after global placement one of the slice's gates stood
# 21 um from its pin, so the check holds the gate's place only from the tree
# on, and at placement only that the gate is there.
source scripts/sram_gates.tcl
set reach_text "gates within $sram_gate_reach um of the clock pin"
if {$stage eq "place"} {
    set sram_gate_reach 1000.0
    set reach_text "each with its gate, whose place is not held before the tree"
}
set gate_faults [sram_gate_faults $macros $sram_gate_reach]
report_check sram_gates [expr {[llength $macros] == 4 && ![llength $gate_faults]}] \
    "[llength $macros] SRAMs, $reach_text, [llength $gate_faults] faults [lrange $gate_faults 0 2]"

# THRESHOLD VOLTAGE
# Taps and fillers hold no logic, so they are not counted.
set slvt 0
set logic 0
foreach inst $cells {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set master [[$inst getMaster] getName]
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $logic}]
report_check slvt [expr {$share <= 25.0}] [format "%d of %d cells, %.2f %% (at most 25)" $slvt $logic $share]

if {$failures} {
    puts "layout check: $failures checks fail"
    exit 1
}
puts "layout check: all pass"
