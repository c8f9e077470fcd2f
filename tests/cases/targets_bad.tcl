read_db $::env(TARGETS_SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# SLVT ON TWO CELLS IN THREE
set count 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_L$} $name {_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL" || [incr count] % 3 == 1} continue
    if {[$inst swapMaster $master]} {
        incr swapped
    }
}
if {$swapped == 0} {
    error "targets_bad: the database holds no SLVT twin of its cells"
}
puts "targets_bad: $swapped cells swapped to SLVT"

# SECOND TILE 4 UM EAST
set tile [$block findInst u_tile_1]
if {$tile ne "NULL"} {
    lassign [$tile getLocation] x y
    $tile setPlacementStatus PLACED
    $tile setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
    puts "targets_bad: u_tile_1 moved 4 um east"
}

write_db $::env(TARGETS_BAD_DB)
