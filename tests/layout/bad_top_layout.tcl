# A copy of a routed top database with one fault that the top's layout check
# must find: FAULT=out_pin moves out_valid to the east end of the north edge,
# on the vertical pin layer; bank_orient turns the first map bank of the west
# column to R0; keep_out moves a cell of the top into that bank's halo; halo
# narrows that bank's halo to 1 um on its east side.
# Reads BUILD_DIR/STAGE.odb and writes OUT_DIR/STAGE.odb.
set stage $::env(STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bank [$block findInst u_map.u_bank0.u_macro]
if {$bank eq "NULL"} {
    error "bad layout: no map bank u_map.u_bank0.u_macro"
}
switch $::env(FAULT) {
    out_pin {
        set bterm [$block findBTerm out_valid]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set width [$box dx]
        set depth [$box dy]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        set x [expr {[$die xMax] - round(6.0 * $dbu)}]
        odb::dbBox_create $bpin [$tech findLayer M5] [expr {$x - $depth / 2}] [expr {[$die yMax] - $width}] \
            [expr {$x + $depth / 2}] [$die yMax]
        $bpin setPlacementStatus PLACED
    }
    bank_orient {
        set origin [$bank getLocation]
        $bank setPlacementStatus PLACED
        $bank setOrient R0
        $bank setLocation {*}$origin
        $bank setPlacementStatus FIRM
    }
    keep_out {
        set box [$bank getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
                break
            }
        }
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMax] + round(0.5 * $dbu)}] [expr {[$box yMin] + round(20.0 * $dbu)}]
        puts "bad layout: [$inst getName] moved into the halo of [$bank getName]"
    }
    halo {
        set halo [$bank getHalo]
        set box [list [$halo xMin] [$halo yMin] [expr {round(1.0 * $dbu)}] [$halo yMax]]
        odb::dbBox_destroy $halo
        odb::dbBox_create $bank {*}$box
    }
    default {
        error "bad layout: unknown FAULT $::env(FAULT)"
    }
}
file mkdir $::env(OUT_DIR)
write_db $::env(OUT_DIR)/$stage.odb
puts "bad layout: $::env(FAULT) written to $::env(OUT_DIR)/$stage.odb"
