# Bump sites {net x y}: a square grid centred on the die, VDD and VSS alternating in both directions
proc bump_sites {die_width die_height} {
    global bump_pitch pad_size
    set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
    set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
    set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
    set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            lappend sites [list $net [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
        }
    }
    return $sites
}

# Centre lines of the M9 straps of a net: VDD a quarter pitch east of every bump column, VSS a half pitch further
proc upper_strap_centre {net first_x index} {
    global upper_pitch
    return [expr {$first_x + $upper_pitch / 4 + ($net eq "VSS" ? $upper_pitch / 2 : 0) + $index * $upper_pitch}]
}

# The M9 straps that lie under a pad across their full width, each as {x1 y1 x2 y2} in microns
proc pad_straps {net first_x x y} {
    global upper_pitch upper_width pad_size
    set half [expr {$pad_size / 2}]
    set straps {}
    set first [expr {int(floor(($x - $half - $first_x) / $upper_pitch)) - 1}]
    for {set index $first} {$index <= $first + $pad_size / $upper_pitch + 2} {incr index} {
        set centre [upper_strap_centre $net $first_x $index]
        if {abs($centre - $x) + $upper_width / 2 > $half} continue
        lappend straps [list [expr {$centre - $upper_width / 2}] [expr {$y - $half}] \
            [expr {$centre + $upper_width / 2}] [expr {$y + $half}]]
    }
    return $straps
}
