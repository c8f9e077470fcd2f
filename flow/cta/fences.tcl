# PORT GATES
# The gate that drives each port of port_gates is placed and fixed in the row nearest the port's pin, on the free
# sites closest to it, so that rst_n's path through the synchronizer's clear runs from the west edge to the pin and
# not through the gate's other loads in the strip. (Global placement cannot hold one cell in a fence of its own: it
# counts every fixed cell of the die into the fence's area and diverges, GPL-0304.)
set block [ord::get_db_block]

# Placed or fixed cells whose box meets the given one
proc cells_in {block box} {
    lassign $box left bottom right top
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set other [$inst getBBox]
        if {[$other xMin] < $right && $left < [$other xMax] && [$other yMin] < $top && $bottom < [$other yMax]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

foreach port $port_gates {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "fences: no port $port"
    }
    set gates {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend gates [$iterm getInst]
        }
    }
    if {[llength $gates] != 1} {
        error "fences: [llength $gates] cells drive $port, where one gate is expected"
    }
    set gate [lindex $gates 0]
    set width [[$gate getMaster] getWidth]
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # The row nearest the pin that reaches it
    set best_row NULL
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best_row eq "NULL" || $distance < $best_distance} {
            set best_row $row
            set best_distance $distance
        }
    }
    if {$best_row eq "NULL"} {
        error "fences: no row reaches the pin of $port"
    }
    set box [$best_row getBBox]
    set site_width [[$best_row getSite] getWidth]

    # The free site nearest the pin, searched outward from it
    set start [expr {[$box xMin] + (($pin_x - [$box xMin]) / $site_width) * $site_width}]
    set place_x ""
    for {set step 0} {$step < 200} {incr step} {
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            if {![llength [cells_in $block [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]]]} {
                set place_x $x
                break
            }
        }
        if {$place_x ne ""} break
    }
    if {$place_x eq ""} {
        error "fences: no free site within 200 sites of the pin of $port"
    }
    $gate setOrient [$best_row getOrient]
    $gate setLocation $place_x [$box yMin]
    $gate setPlacementStatus FIRM
    puts [format "fences: %s, driver of %s, fixed at (%.3f, %.3f) um, pin at (%.3f, %.3f) um" [$gate getName] \
        $port [ord::dbu_to_microns $place_x] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns $pin_x] \
        [ord::dbu_to_microns $pin_y]]
}
