set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# A flop belongs to the clock port that its clock pin reaches through buffers,
# inverters and clock gates. Chains never mix clocks.
proc clock_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} {
        error "scan stitch: flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend flops $clock [list $x $y $inst]
}

# ORDER ALONG A STRIP
# Flops are taken in horizontal bands, alternating direction from band to
# band. The band height balances the run along a band against the zigzag
# across it, which for an even spread of flops is sqrt(2 * area / flops).
# Bands count from the top of the strip and the top band always runs west to
# east, so that a strip taken northward ends where the next one, taken
# southward, begins.
proc serpentine {points top northward} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
    set height [expr {max($top - [tcl::mathfunc::min {*}$ys], 1.0)}]
    set band [expr {sqrt(2.0 * $width * $height / [llength $points])}]
    set keyed {}
    foreach point $points {
        lassign $point x y
        set rank [expr {int(floor(($top - $y) / $band))}]
        set along [expr {$rank % 2 ? -$x : $x}]
        lappend keyed [list [expr {$northward ? -$rank : $rank}] $along $point]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# CHAINS
# The flops of a clock are cut into strips of equal count from west to east,
# one strip to a chain. A chain runs north through the west half of its strip
# and back south through the east half, so that both of its ends lie near the
# pin edge.
set chains {}
dict for {clock points} $flops {
    set indexes [dict get $scan_chains $clock]
    set points [lsort -real -index 0 $points]
    set count [llength $points]
    set top [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
    set first 0
    set position 0
    foreach index $indexes {
        incr position
        set last [expr {$position * $count / [llength $indexes]}]
        set strip [lrange $points $first [expr {$last - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [serpentine [lrange $strip 0 [expr {$half - 1}]] $top 1] \
            [serpentine [lrange $strip $half end] $top 0]]
        set first $last

        # A synchronizer's first stage may be inside a chain, never at its end,
        # where the scan output would become a second load of a metastable node.
        set tail [expr {[llength $order] - 1}]
        while {$tail >= 0} {
            set name [[lindex $order $tail 2] getName]
            set excluded 0
            foreach pattern $scan_end_excluded {
                if {[string match $pattern $name]} {
                    set excluded 1
                }
            }
            if {!$excluded} break
            incr tail -1
        }
        if {$tail < 0} {
            error "scan stitch: chain $index holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
        dict set chains $index $order
    }
}

# STITCHING
# SI of each flop moves from the D net, where the scan swap left it, to the
# QN net of the flop before it. SDFH has only QN, so each stage inverts the
# shifted data. The last flop takes over the scan output from the tie cell
# that the RTL's constant left, behind the port buffer if there is one.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

set report {}
dict for {index order} $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0.0
    set previous {}
    foreach point $order {
        lassign $point x y inst
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $inst]
        if {[llength $previous]} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        $port disconnect
        $port connect $net
    }
    lappend report [format "chain %d: %d flops, %.0f um between flops, from %s to %s" \
        $index [llength $order] $length [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
}

# TIE CELLS
# A tie cell whose only loads were scan outputs drives nothing now.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                odb::dbNet_destroy [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
}

set file [open $build_dir/reports/scan_chains.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
