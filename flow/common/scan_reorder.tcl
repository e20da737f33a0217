set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS AS STITCHED
# Each chain is traced from its scan input to its scan output through the
# buffers that placement and repair put on the way. Chains keep their flops
# and their ends' ports; only the order inside a chain changes here.
proc buffer_output {inst} {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc next_scan_flop {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[$iterm isInputSignal]} {
                set output [buffer_output $inst]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    if {[llength $found] > 1} {
        error "scan reorder: [llength $found] scan inputs hang on net [$net getName]"
    }
    return [lindex $found 0]
}

set chain_flops {}
set chain_inputs {}
dict for {clock indexes} $scan_chains {
    foreach index $indexes {
        set input [$block findBTerm "scan_in\[$index\]"]
        set net [$input getNet]
        set flops {}
        set flop [next_scan_flop $net]
        set first_net {}
        while {$flop ne ""} {
            if {![llength $flops]} {
                set first_net [[$flop findITerm SI] getNet]
            }
            lappend flops $flop
            if {[llength $flops] > 100000} {
                error "scan reorder: chain $index does not end"
            }
            set flop [next_scan_flop [[$flop findITerm QN] getNet]]
        }
        if {![llength $flops]} {
            error "scan reorder: chain $index has no flop"
        }
        dict set chain_flops $index $flops
        dict set chain_inputs $index $first_net
    }
}

# CHAIN OUTPUTS
# The load that the last flop of a chain drives is the scan output port, or
# the buffer nearest the flop among those that drive only the way to the
# port. A buffer that also drives logic stays on the old flop, and the new
# last flop joins the way below it.
proc chain_output_load {index last} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    set load $port
    set exclusive 1
    set found 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan reorder: scan_out\[$index\] has no driver"
        }
        if {[$driver getInst] eq $last} {
            set found 1
            break
        }
        if {[buffer_output [$driver getInst]] eq "NULL"} {
            error "scan reorder: scan_out\[$index\] is not driven from the chain's last flop"
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads != 1} {
            set exclusive 0
        }
        if {$exclusive} {
            set load [[$driver getInst] findITerm A]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {!$found} {
        error "scan reorder: scan_out\[$index\] is too deep behind buffers"
    }
    return $load
}

# ORDER BY CLOCK LEAF
# Flops on one leaf of the tree see nearly the same clock, so a link between
# them needs no hold cell. A chain visits its leaves in the order of their
# centres: north through the west half of the chain's flops and back south
# through the east half, in bands as at stitching, and each leaf's flops are
# taken nearest first.
proc flop_point {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc band_order {groups northward band} {
    set keyed {}
    foreach group $groups {
        lassign $group x y
        set rank [expr {int(floor(-$y / $band))}]
        set along [expr {$rank % 2 ? -$x : $x}]
        lappend keyed [list [expr {$northward ? -$rank : $rank}] $along $group]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

proc nearest_first {flops from} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance Inf
        for {set i 0} {$i < [llength $flops]} {incr i} {
            lassign [lindex $flops $i 1] x y
            set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set from [lindex $flops $best 1]
        lappend order [lindex $flops $best 0]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

set report {}
set links_before 0
set links_after 0
dict for {index flops} $chain_flops {
    set leaves {}
    set leaf_of {}
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend leaves $leaf [list $flop [flop_point $flop]]
        dict set leaf_of $flop $leaf
    }
    for {set i 1} {$i < [llength $flops]} {incr i} {
        if {[dict get $leaf_of [lindex $flops $i]] ne [dict get $leaf_of [lindex $flops $i-1]]} {
            incr links_before
        }
    }

    set groups {}
    dict for {leaf members} $leaves {
        set xs [lmap member $members {lindex $member 1 0}]
        set ys [lmap member $members {lindex $member 1 1}]
        lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $leaf]
    }
    set groups [lsort -real -index 0 $groups]
    set half [expr {[llength $groups] / 2}]
    set xs [lmap group $groups {lindex $group 0}]
    set ys [lmap group $groups {lindex $group 1}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
    set band [expr {sqrt(2.0 * $width * $height / [llength $groups])}]
    set groups [concat \
        [band_order [lrange $groups 0 [expr {$half - 1}]] 1 $band] \
        [band_order [lrange $groups $half end] 0 $band]]

    set order {}
    set from [flop_point [lindex $flops 0]]
    foreach group $groups {
        set members [dict get $leaves [lindex $group 2]]
        set taken [nearest_first $members $from]
        set order [concat $order $taken]
        set from [flop_point [lindex $taken end]]
    }

    # A synchronizer's first stage must not end a chain, where the scan output
    # would load a metastable node, so such a flop trades places with the
    # nearest one before it on the same leaf.
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0} {
        set excluded 0
        foreach pattern $scan_end_excluded {
            if {[string match $pattern [[lindex $order $tail] getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} break
        incr tail -1
    }
    if {$tail < 0} {
        error "scan reorder: chain $index holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    for {set i 1} {$i < [llength $order]} {incr i} {
        if {[dict get $leaf_of [lindex $order $i]] ne [dict get $leaf_of [lindex $order $i-1]]} {
            incr links_after
        }
    }

    # RESTITCH
    set output_load [chain_output_load $index [lindex $flops end]]
    set net [dict get $chain_inputs $index]
    set length 0.0
    set previous {}
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
        set point [flop_point $flop]
        if {[llength $previous]} {
            set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
    }
    $output_load disconnect
    $output_load connect $net
    lappend report [format "chain %d: %d flops, %.0f um between flops, from %s to %s" \
        $index [llength $order] $length [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# BUFFERS LEFT IDLE
# Buffers that drove only scan inputs of the old order drive nothing now.
set removed 0
set idle 1
while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
        set output [buffer_output $inst]
        if {$output eq "NULL" || [$inst isDoNotTouch]} continue
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set idle 1
        }
    }
}

set file [open $build_dir/reports/scan_chains.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
puts "scan reorder: links between clock leaves $links_before before, $links_after after; $removed idle buffers removed"
