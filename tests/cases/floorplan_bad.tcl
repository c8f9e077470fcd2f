read_db $::env(LEVEL_BUILD)/placed.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# MACROS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}
set lowered [lindex $banks 0]
$lowered setPlacementStatus PLACED
$lowered setLocation [[$lowered getBBox] xMin] [expr {[[$lowered getBBox] yMin] - 3000}]
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setOrient MX

# KEEP-OUT
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        set box [[lindex $banks 2] getBBox]
        $inst setLocation [expr {[$box xMin] - 540}] [expr {[$box yMin] + 2700}]
        break
    }
}

# PIN ON THE NORTH EDGE
set port [$block findBTerm "fill_data\[0\]"]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
set die [$block getDieArea]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus PLACED

# BROKEN CHAIN
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
    }
}

# WIRE ABOVE M5
set net [odb::dbNet_create $block extra_m6]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire [$tech findLayer M6] 10000 10000 20000 10100 STRIPE

# OUTLINE ONE SITE WIDER
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]

write_db $::env(LEVEL_BUILD)/floorplan_bad.odb
