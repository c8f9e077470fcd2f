read_db $::env(LEVEL_BUILD)/placed.odb
set block [ord::get_db_block]

# MACRO OFF GRID AND OVERLAPPING
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}
set moved [lindex $banks 0]
set target [[lindex $banks 1] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$target xMin] + 1}] [$target yMin]

# SUPPLY PIN LEFT OPEN
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER"} {
            $iterm disconnect
            break
        }
    }
    break
}

write_db $::env(LEVEL_BUILD)/flow_bad.odb
