read_db $::env(LEVEL_BUILD)/placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ORIENTATION
set tile [$block findInst u_tile_5]
set corner [list [[$tile getBBox] xMin] [[$tile getBBox] yMin]]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setLocation {*}$corner

# CHANNEL
set tile [$block findInst u_tile_3]
$tile setPlacementStatus PLACED
$tile setLocation [expr {[[$tile getBBox] xMin] + 4000}] [[$tile getBBox] yMin]

# STRIP FULL OF BUFFERS
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set strip_y [expr {[[[$block findInst u_tile_0] getBBox] yMin] - 15000}]
for {set count 0} {$count < 30000} {incr count} {
    set inst [odb::dbInst_create $block $buffer "bad_buffer_$count"]
    $inst setLocation [expr {100000 + ($count % 400) * 1000}] $strip_y
    $inst setPlacementStatus PLACED
}

# PINS OUT OF PLACE
proc move_pin {block name dx dy} {
    set port [$block findBTerm $name]
    set pin [lindex [$port getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] \
        [expr {[$box yMax] + $dy}]]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer {*}$corners
    $pin setPlacementStatus PLACED
}
set first [lindex [[lindex [[$block findBTerm "fill_data\[0\]"] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm "drain_data\[0\]"] getBPins] 0] getBoxes] 0]
set step [expr {[$second xMin] - [$first xMin]}]
move_pin $block "fill_data\[0\]" $step 0
move_pin $block "drain_data\[0\]" [expr {-$step}] 0
move_pin $block clk 20000 0
move_pin $block hsel 0 100000

# BROKEN CHAIN
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
    }
}

# SIGNAL ABOVE M7
set net [odb::dbNet_create $block extra_m8]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire [$tech findLayer M8] 10000 10000 20000 10100 STRIPE

write_db $::env(LEVEL_BUILD)/floorplan_bad.odb
