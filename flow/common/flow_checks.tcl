set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# Queries that match nothing stopped the stage already in constraints.tcl.
# check_setup reports each kind of gap as a count, then the objects.
with_output_to_variable setup_gaps { check_setup -verbose }
if {[regexp {There (is|are) [0-9]+} $setup_gaps]} {
    lappend faults "constraints leave gaps:\n$setup_gaps"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
            lappend faults "row [$row getName] runs under macro [$inst getName]"
        }
    }
}

# SUPPLY PINS
# Every supply pin must be on its net, and each net must reach the grid as one
# piece, which check_power_grid stops on otherwise.
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supply]} {
    lappend faults "[llength $open_supply] supply pins are open, such as [lrange $open_supply 0 4]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "FLOW CHECK FAILED: $fault"
    }
    error "flow checks: [llength $faults] faults"
}
puts "flow checks: constraints, macros and supply pins pass"
