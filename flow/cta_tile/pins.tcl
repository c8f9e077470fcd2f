# PIN ORDER
# Each bank column has its fill slice and drain slice below it, interleaved by byte. The control group stands at
# the middle of the edge, with clk at its centre.
proc bus_bits {name first count} {
    set bits {}
    for {set i $first} {$i < $first + $count} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc port_bits {block name} {
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
        lappend bits "$name\[$i\]"
    }
    if {![llength $bits]} {
        error "pins: no port $name"
    }
    return $bits
}

set column_pins {}
for {set column 0} {$column < $macro_columns} {incr column} {
    set pins {}
    for {set byte [expr {8 * $column}]} {$byte < 8 * ($column + 1)} {incr byte} {
        lappend pins {*}[bus_bits fill_data [expr {8 * $byte}] 8] {*}[bus_bits drain_data [expr {8 * $byte}] 8]
    }
    lappend column_pins $pins
}
set control {}
foreach name $control_pins {
    lappend control {*}[port_bits $block $name]
}
set clock_index [lsearch -exact $control clk]

set ordered [concat {*}$column_pins $control]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_ports
    if {[lsearch -exact $ordered [$bterm getName]] < 0} {
        error "pins: port [$bterm getName] has no place in the order"
    }
}
if {[llength $ordered] != $signal_ports} {
    error "pins: the order names [llength $ordered] pins, the design has $signal_ports"
}

# PIN PLACES
set layer [[$db getTech] findLayer $pin_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_offset [expr {[lindex $tracks 0] / 1000.0}]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 1000.0}]
set middle [expr {$core_left + $core_width / 2}]
set control_step [expr {4 * $track_pitch}]
set control_left [expr {$middle - $clock_index * $control_step}]
set control_right [expr {$control_left + ([llength $control] - 1) * $control_step}]

proc place_run {names from to} {
    global pin_layer pin_size track_pitch track_offset
    set step [expr {($to - $from) / [llength $names]}]
    set x [expr {$from + $step / 2}]
    foreach name $names {
        set track [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        place_pin -pin_name $name -layer $pin_layer -location [list $track [expr {[lindex $pin_size 1] / 2}]] \
            -pin_size $pin_size -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

for {set column 0} {$column < $macro_columns} {incr column} {
    set from [expr {$core_left + $column * $column_pitch}]
    set to [expr {$from + $column_pitch}]
    if {$column == $macro_columns / 2 - 1} {
        set to [expr {$control_left - $control_step}]
    } elseif {$column == $macro_columns / 2} {
        set from [expr {$control_right + $control_step}]
    }
    place_run [lindex $column_pins $column] $from $to
}
place_run $control [expr {$control_left - $control_step / 2}] [expr {$control_right + $control_step / 2}]
