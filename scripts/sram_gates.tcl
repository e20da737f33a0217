# SRAM CLOCK GATES
# Each SRAM's clock pin is driven, through clock buffers at most, by a clock
# gate that stands within reach of the pin. Returns one line for each SRAM
# whose gate is missing or too far.
proc sram_gate_faults {macros reach_um} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set faults {}
    foreach inst $macros {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        set gate ""
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set master [[$driver getInst] getMaster]
            if {[string match ICG* [$master getName]]} {
                set gate [$driver getInst]
                break
            }
            if {![string match BUF* [$master getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$gate eq ""} {
            lappend faults "[$inst getName]: no clock gate"
            continue
        }
        set pin_box [$pin getBBox]
        set gate_box [$gate getBBox]
        set distance [expr {(abs(([$gate_box xMin] + [$gate_box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0)
            + abs(([$gate_box yMin] + [$gate_box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0)) / $dbu}]
        if {$distance > $reach_um} {
            lappend faults [format "%s: gate %s %.1f um from the clock pin" [$inst getName] [$gate getName] $distance]
        }
    }
    return $faults
}
