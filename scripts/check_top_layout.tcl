set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/qt_top/config.tcl"}]
source $settings
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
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

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

set macros {}
set slices {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [list [$inst getName] $inst]
    } else {
        lappend cells $inst
    }
}
set macros [lmap pair [lsort -dictionary -index 0 $macros] {lindex $pair 1}]
set map_banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "qt_slice"} {
        lappend slices $inst
    } else {
        lappend map_banks $inst
    }
}

# OUTLINE
# The die height is a whole number of rows and the width is 1.2 times the
# height, rounded up to a whole site. The width may therefore exceed the exact
# ratio by less than one site (0.054 um), which is under 0.0002 in the ratio.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set excess [expr {[$die dx] - $aspect * [$die dy]}]
set on_grid [expr {[$die dx] % $site_width == 0 && [$die dy] % $row_height == 0}]
report_check aspect [expr {$aspect == 1.2 && $on_grid && round($excess) >= 0 && $excess < $site_width}] \
    [format "setting %.2f, die %s x %s um, ratio %.5f, width %.3f um over 1.2 x height (0 to %s)" \
        $aspect [microns [$die dx]] [microns [$die dy]] [expr {double([$die dx]) / [$die dy]}] [expr {$excess / $dbu}] \
        [microns $site_width]]

# CHANNELS
# A channel lies between two macro edges that face each other and overlap in
# projection, with no other macro filling the gap along the whole overlap.
# Every channel that a slice borders is held to 12 um, and the 2 x 2 slice
# block must show its four inner channels.
proc free_length {low high blocked} {
    set free 0
    set position $low
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span from to
        if {$from > $position} {
            incr free [expr {min($from, $high) - $position}]
        }
        set position [expr {max($position, $to)}]
        if {$position >= $high} {
            return $free
        }
    }
    return [expr {$free + max(0, $high - $position)}]
}

proc channel {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$y_overlap > 0 && $x_overlap <= 0} {
        set gap [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
            [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
        set axis y
    } elseif {$x_overlap > 0 && $y_overlap <= 0} {
        set gap [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
            [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
        set axis x
    } else {
        return {}
    }
    lassign $gap x0 y0 x1 y1
    set blocked {}
    foreach other $::macros {
        if {$other eq $first || $other eq $second} continue
        set c [$other getBBox]
        if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
            lappend blocked [expr {$axis eq "y" ? [list [$c yMin] [$c yMax]] : [list [$c xMin] [$c xMax]]}]
        }
    }
    set span [expr {$axis eq "y" ? [list $y0 $y1] : [list $x0 $x1]}]
    if {![free_length {*}$span $blocked]} {
        return {}
    }
    return [expr {$axis eq "y" ? $x1 - $x0 : $y1 - $y0}]
}

set limit [expr {round(12.0 * $dbu)}]
set channels {}
set wide {}
set inner 0
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        if {$first ni $slices && $second ni $slices} continue
        set width [channel $first $second]
        if {$width eq ""} continue
        set label "[$first getName]|[$second getName] [microns $width]"
        lappend channels $label
        if {$width > $limit} {
            lappend wide $label
        }
        if {$first in $slices && $second in $slices} {
            incr inner
        }
    }
}
report_check channels [expr {$slice_channel <= 12.0 && $inner == 4 && ![llength $wide]}] \
    "setting $slice_channel um, [llength $wide] of [llength $channels] over 12 um: [join $channels {, }]"

# SLICES
# Each slice stands with its lower left corner on the slice grid in x, which
# keeps its vertical M5 pins on the top's tracks in either orientation. Its y
# follows from the rows and the channel. No slice may overlap another macro or
# leave the core.
set grid [expr {round($slice_grid * $dbu)}]
set misplaced {}
set placed {}
foreach inst $slices {
    set box [$inst getBBox]
    lappend placed "[$inst getName] [$inst getOrient] ([microns [$box xMin]] [microns [$box yMin]])"
    if {[$box xMin] % $grid} {
        lappend misplaced "[$inst getName] off the grid by [microns [expr {[$box xMin] % $grid}]] um"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misplaced "[$inst getName] outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set c [$other getBBox]
        if {[$c xMin] < [$box xMax] && [$box xMin] < [$c xMax] && [$c yMin] < [$box yMax] && [$box yMin] < [$c yMax]} {
            lappend misplaced "[$inst getName] overlaps [$other getName]"
        }
    }
}
report_check slices [expr {[llength $slices] == 4 && ![llength $misplaced]}] \
    "grid $slice_grid um, [join $placed {, }], [llength $misplaced] faults [lrange $misplaced 0 3]"

# PINS
# Each pin group stands on the edge and layer that the specification's table
# of pins by edge gives it: in_, the clocks, the resets and scan_ on the west
# edge, out_ on the east edge and q_ on the south edge, or on the north edge
# in revision C. PIN_REVISION, B or C, must be given. West and east pins are
# on the horizontal pin layer, north and south pins on the vertical one. The
# in_ and out_ pins keep to their spans, centred on the edge, and the q_ pins
# stand east of the slice block. A pin of no group, a group of another size
# or a pin with more than one shape fails.
set revision [expr {[info exists ::env(PIN_REVISION)] ? $::env(PIN_REVISION) : ""}]
if {$revision ni {B C}} {
    error "layout check: PIN_REVISION must be B or C, not '$revision'"
}
set query_edge [dict get {B south C north} $revision]
set pin_groups [list \
    in       {in_*}                   262 west  $hor_pin_layer \
    out      {out_*}                  262 east  $hor_pin_layer \
    q        {q_*}                    156 $query_edge $ver_pin_layer \
    clocks   {clk qclk rst_n qrst_n}  4   west  $hor_pin_layer \
    scan     {scan_*}                 25  west  $hor_pin_layer]
set mid_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set slice_east 0
foreach inst $slices {
    set slice_east [expr {max($slice_east, [[$inst getBBox] xMax])}]
}
set spans [dict create \
    in  [list y [expr {$mid_y - $ingress_pin_span * $dbu / 2}] [expr {$mid_y + $ingress_pin_span * $dbu / 2}]] \
    out [list y [expr {$mid_y - $egress_pin_span * $dbu / 2}] [expr {$mid_y + $egress_pin_span * $dbu / 2}]] \
    q   [list x $slice_east [$die xMax]]]

proc pin_group {name} {
    foreach {group patterns count edge layer} $::pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

proc on_edge {box edge} {
    set die $::die
    switch $edge {
        west  {return [expr {[$box xMin] == [$die xMin]}]}
        east  {return [expr {[$box xMax] == [$die xMax]}]}
        south {return [expr {[$box yMin] == [$die yMin]}]}
        north {return [expr {[$box yMax] == [$die yMax]}]}
    }
}

set misplaced {}
set found [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set group [pin_group $name]
    if {$group eq ""} {
        lappend misplaced "$name in no group"
        continue
    }
    dict incr found $group
    set index [lsearch -exact $pin_groups $group]
    lassign [lrange $pin_groups $index [expr {$index + 4}]] group patterns count edge layer
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        lappend misplaced "$name with [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set pin_layer [[$box getTechLayer] getName]
    if {![on_edge $box $edge] || $pin_layer ne $layer} {
        lappend misplaced "$name off the $edge edge or on $pin_layer"
    } elseif {[dict exists $spans $group]} {
        lassign [dict get $spans $group] axis low high
        set centre [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
        if {$centre < $low || $centre > $high} {
            lappend misplaced "$name outside its span at [microns $centre] um"
        }
    }
}
set counted {}
foreach {group patterns count edge layer} $pin_groups {
    set number [expr {[dict exists $found $group] ? [dict get $found $group] : 0}]
    lappend counted "$group $number on $edge $layer"
    if {$number != $count} {
        lappend misplaced "$group has $number pins, not $count"
    }
}
report_check pins [expr {![llength $misplaced]}] \
    "revision $revision, [join $counted {, }], in_ span $ingress_pin_span um, out_ span $egress_pin_span um,\
 [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# MACRO ORIENTATION
# The map banks stand in two columns with their pin edges facing the logic
# column between them, the west column mirrored (MY) and the east one R0. The
# north row of slices is mirrored about x (MX) and the south row is R0, so each
# slice turns its pin edge to its own band. The pin edge is also found from the
# placed pin shapes.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
proc centre_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set bank_xs [lsort -real [lmap inst $map_banks {centre_x $inst}]]
set logic_x [expr {([lindex $bank_xs 0] + [lindex $bank_xs end]) / 2.0}]
set slice_ys [lsort -real [lmap inst $slices {centre_y $inst}]]
set block_mid_y [expr {([lindex $slice_ys 0] + [lindex $slice_ys end]) / 2.0}]
set wrong {}
set seen {}
foreach inst $map_banks {
    set west [expr {[centre_x $inst] < $logic_x}]
    set expected [expr {$west ? "MY" : "R0"}]
    set box [$inst getBBox]
    set pin_x [lindex [pin_centre $inst] 0]
    set facing [expr {$west ? $pin_x > [centre_x $inst] : $pin_x < [centre_x $inst]}]
    lappend seen "[$inst getName] [$inst getOrient]"
    if {[$inst getOrient] ne $expected || !$facing} {
        lappend wrong "[$inst getName] [$inst getOrient], wanted $expected facing the logic column"
    }
}
foreach inst $slices {
    set north [expr {[centre_y $inst] > $block_mid_y}]
    set expected [expr {$north ? "MX" : "R0"}]
    set pin_y [lindex [pin_centre $inst] 1]
    set facing [expr {$north ? $pin_y > [centre_y $inst] : $pin_y < [centre_y $inst]}]
    lappend seen "[$inst getName] [$inst getOrient]"
    if {[$inst getOrient] ne $expected || !$facing} {
        lappend wrong "[$inst getName] [$inst getOrient], wanted $expected facing its band"
    }
}
set banks_west [llength [lmap x $bank_xs {expr {$x < $logic_x ? $x : [continue]}}]]
report_check orientation [expr {[llength $map_banks] == 4 && $banks_west == 2 && [llength $slices] == 4 \
        && [llength [lmap y $slice_ys {expr {$y > $block_mid_y ? $y : [continue]}}]] == 2 && ![llength $wrong]}] \
    "[join $seen {, }], [llength $wrong] wrong [lrange $wrong 0 1]"

# KEEP-OUTS
# Each map bank keeps its halo on every side. Each slice keeps the block's
# halo on its outer sides, half the channel on its inner sides, so that the
# channels hold no rows, and the pin halo along its pin edge. The halos stored
# in the database must be these, and no row and no cell may reach into one.
proc expected_halo {inst} {
    global bank_halo slice_halo slice_pin_halo slice_channel logic_x block_mid_y slices
    if {$inst ni $slices} {
        return [list $bank_halo $bank_halo $bank_halo $bank_halo]
    }
    set slice_xs [lsort -real [lmap other $slices {centre_x $other}]]
    set block_mid_x [expr {([lindex $slice_xs 0] + [lindex $slice_xs end]) / 2.0}]
    set inner [expr {$slice_channel / 2}]
    set west [expr {[centre_x $inst] < $block_mid_x}]
    set north [expr {[centre_y $inst] > $block_mid_y}]
    return [list [expr {$west ? $slice_halo : $inner}] [expr {$north ? $inner : $slice_pin_halo}] \
        [expr {$west ? $inner : $slice_halo}] [expr {$north ? $slice_pin_halo : $inner}]]
}

set halo_faults {}
set zones {}
foreach inst $macros {
    set want [lmap value [expected_halo $inst] {expr {round($value * $dbu)}}]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend halo_faults "[$inst getName] has no halo"
        continue
    }
    set have [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    if {$have ne $want} {
        lappend halo_faults "[$inst getName] halo [lmap v $have {microns $v}], wanted [lmap v $want {microns $v}]"
    }
    set box [$inst getBBox]
    lappend zones [list [$inst getName] [expr {[$box xMin] - [lindex $want 0] + 1}] [expr {[$box yMin] - [lindex $want 1] + 1}] \
        [expr {[$box xMax] + [lindex $want 2] - 1}] [expr {[$box yMax] + [lindex $want 3] - 1}]]
}
proc intrusions {what name box} {
    set found {}
    foreach zone $::zones {
        lassign $zone macro x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend found "$what $name at $macro"
        }
    }
    return $found
}
foreach row [$block getRows] {
    lappend halo_faults {*}[intrusions row [$row getName] [$row getBBox]]
}
foreach cell $cells {
    lappend halo_faults {*}[intrusions cell [$cell getName] [$cell getBBox]]
}
report_check keep_outs [expr {[llength $zones] == 8 && ![llength $halo_faults]}] \
    "map banks $bank_halo um, slices $slice_halo um outside, [expr {$slice_channel / 2}] um inner, $slice_pin_halo um at the pins,\
 [llength $zones] halos, [llength $halo_faults] faults [lrange $halo_faults 0 2]"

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
set gate_faults [sram_gate_faults $map_banks $sram_gate_reach]
report_check sram_gates [expr {[llength $map_banks] == 4 && ![llength $gate_faults]}] \
    "[llength $map_banks] SRAMs, $reach_text, [llength $gate_faults] faults [lrange $gate_faults 0 2]"

# THRESHOLD VOLTAGE
# The top's own cells, without taps and fillers, which hold no logic. The
# slices are counted by their own check.
set slvt 0
set logic 0
foreach inst $cells {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
report_check slvt [expr {$logic > 0 && $share <= 25.0}] [format "%d of %d cells, %.2f %% (at most 25)" $slvt $logic $share]

# ROUTING LAYERS
# Signals route on M2 to M7, with M1 for pin access alone. M8 and M9 carry the
# supply meshes and nothing else, and both must carry some.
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

set signal_top [layer_level M7]
set routed_nets 0
set high_nets {}
set high_special {}
set supply_shapes {M8 0 M9 0}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getTechVia] ne "NULL"} {
                set layer [[$sbox getTechVia] getTopLayer]
            } elseif {[$sbox isVia]} {
                set layer [[$sbox getBlockVia] getTopLayer]
            } else {
                set layer [$sbox getTechLayer]
            }
            if {$supply && [dict exists $supply_shapes [$layer getName]]} {
                dict incr supply_shapes [$layer getName]
            } elseif {!$supply && [$layer getRoutingLevel] > $signal_top} {
                lappend high_special [$net getName]
            }
        }
    }
    if {$supply} continue
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
        if {[wire_top_level [$net getWire]] > $signal_top} {
            lappend high_nets [$net getName]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
                    lappend high_nets "pin [$bterm getName]"
                }
            }
        }
    }
}
set settings_ok [expr {$max_routing_layer eq "M7" && [layer_level $min_routing_layer] >= [layer_level M2]
    && [layer_level $hor_pin_layer] <= $signal_top && [layer_level $ver_pin_layer] <= $signal_top}]
set meshes_ok [expr {[dict get $supply_shapes M8] > 0 && [dict get $supply_shapes M9] > 0}]
report_check layers [expr {$settings_ok && $meshes_ok && $routed_nets > 0 && ![llength $high_nets] && ![llength $high_special]}] \
    [join [list "routing $min_routing_layer to $max_routing_layer, pins on $hor_pin_layer and $ver_pin_layer" \
        "$routed_nets routed signal nets, [llength $high_nets] above M7 [lrange $high_nets 0 2]" \
        "[llength $high_special] signal special shapes above M7" \
        "supply shapes [dict get $supply_shapes M8] on M8 and [dict get $supply_shapes M9] on M9"] ", "]

if {$failures} {
    puts "layout check: $failures checks fail"
    exit 1
}
puts "layout check: all pass"
