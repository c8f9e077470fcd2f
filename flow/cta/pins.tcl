source $level/pin_order.tcl

# Centre of the track nearest to a coordinate, across the layer's tracks
proc nearest_track {block layer_name coordinate direction} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$direction eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set units [ord::microns_to_dbu $coordinate]
    return [ord::dbu_to_microns [expr {$origin + round(double($units - $origin) / $step) * $step}]]
}

# ORDER
set south_order [south_pin_order doc/interface.rst]
set west_order [west_pin_order $block]

# COVERAGE
set ordered {}
foreach name [concat $south_order $west_order] {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name is not a port of [$block getName]"
    }
    if {[dict exists $ordered $name]} {
        error "pins: $name is placed twice"
    }
    dict set ordered $name 1
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $ordered [$bterm getName]]} {
        error "pins: no place for port [$bterm getName]"
    }
}

# SOUTH EDGE
# clk takes the track nearest the middle of the edge and the order runs west to east at a fixed pitch around it
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $south_pin_layer]
set pin_width [ord::dbu_to_microns [$layer getWidth]]
set middle [expr {[ord::dbu_to_microns [expr {[$die xMin] + [$die xMax]}]] / 2}]
set clock_x [nearest_track $block $south_pin_layer $middle x]
set clock_slot [lsearch -exact $south_order clk]
if {$clock_slot < 0} {
    error "pins: clk is missing from the South edge pin order"
}
set bottom [ord::dbu_to_microns [$die yMin]]
set slot [expr {-$clock_slot}]
foreach name $south_order {
    set x [expr {$clock_x + $slot * $south_pin_pitch}]
    incr slot
    if {$x < $core_inset || $x > [ord::dbu_to_microns [$die xMax]] - $core_inset} {
        error "pins: $name falls off the south edge at x = $x"
    }
    place_pin -pin_name $name -layer $south_pin_layer -location [list $x $bottom] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}

# WEST EDGE
# The west group is centred on the strip, next to the fabric-side logic at the strip's west end
set strip_middle [expr {($south_y + $tile_height + $north_y) / 2}]
set layer [[ord::get_db_tech] findLayer $west_pin_layer]
set pin_width [ord::dbu_to_microns [$layer getWidth]]
set first_y [nearest_track $block $west_pin_layer \
    [expr {$strip_middle + ([llength $west_order] - 1) * $west_pin_pitch / 2}] y]
set left [ord::dbu_to_microns [$die xMin]]
set slot 0
foreach name $west_order {
    set y [expr {$first_y - $slot * $west_pin_pitch}]
    place_pin -pin_name $name -layer $west_pin_layer -location [list $left $y] \
        -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    incr slot
}
