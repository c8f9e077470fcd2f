# PORT GATES
# The gate that drives each port of port_gates is placed and fixed in the row nearest the port's pin, on the free
# sites closest to it, so that rst_n's path through the synchronizer's clear runs from the west edge to the pin and
# not through the gate's other loads in the strip. (Global placement cannot hold one cell in a fence of its own: it
# counts every fixed cell of the die into the fence's area and diverges, GPL-0304.)
set block [ord::get_db_block]

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The row nearest each pin that reaches it
set rows {}
foreach port $port_gates {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "fences: no port $port"
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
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
    dict set rows $port $best_row
}

# {left right} of the cells placed or fixed so far in each of those rows, by the row's bottom
set taken {}
foreach row [lsort -unique [dict values $rows]] {
    dict set taken [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set other [$inst getBBox]
    foreach row [lsort -unique [dict values $rows]] {
        set box [$row getBBox]
        if {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
            dict lappend taken [$box yMin] [list [$other xMin] [$other xMax]]
        }
    }
}

proc free {spans left right} {
    foreach span $spans {
        if {[lindex $span 0] < $right && $left < [lindex $span 1]} {
            return 0
        }
    }
    return 1
}

foreach port $port_gates {
    set bterm [$block findBTerm $port]
    set gates {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend gates [$iterm getInst]
        }
    }
    if {[llength $gates] != 1} {
        error "fences: [llength $gates] cells drive $port, where one gate is expected"
    }

    # Synthesis may put a buffer between the gate and the port, and the buffer goes with the gate
    set chain $gates
    while {[string match BUF* [[[lindex $chain end] getMaster] getName]]} {
        set driver ""
        foreach iterm [[lindex $chain end] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set driver [driver_of_net [$iterm getNet]]
            }
        }
        if {$driver eq ""} break
        lappend chain $driver
    }

    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set row [dict get $rows $port]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]

    # The free site nearest the pin for each cell, searched outward from it
    set start [expr {[$box xMin] + (($pin_x - [$box xMin]) / $site_width) * $site_width}]
    foreach gate $chain {
        set width [[$gate getMaster] getWidth]
        set place_x ""
        for {set step 0} {$step < 200} {incr step} {
            foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
                if {[free [dict get $taken [$box yMin]] $x [expr {$x + $width}]]} {
                    set place_x $x
                    break
                }
            }
            if {$place_x ne ""} break
        }
        if {$place_x eq ""} {
            error "fences: no free site within 200 sites of the pin of $port"
        }
        $gate setOrient [$row getOrient]
        $gate setLocation $place_x [$box yMin]
        $gate setPlacementStatus FIRM
        dict lappend taken [$box yMin] [list $place_x [expr {$place_x + $width}]]
        puts [format "fences: %s (%s) for %s fixed at (%.3f, %.3f) um, pin at (%.3f, %.3f) um" [$gate getName] \
            [[$gate getMaster] getName] $port [ord::dbu_to_microns $place_x] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
    }
}
