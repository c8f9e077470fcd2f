proc ports_named {block name} {
    set single [$block findBTerm $name]
    if {$single ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "pins: no port $name"
    }
    return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# The global buffer's order from west to east is the table of the interface document, read as it stands
proc south_pin_order {document} {
    set stream [open $document]
    set lines [split [read $stream] "\n"]
    close $stream
    set start [lsearch -exact $lines "South edge pin order"]
    if {$start < 0} {
        error "pins: $document has no section South edge pin order"
    }
    set order {}
    set borders 0
    foreach line [lrange $lines [expr {$start + 2}] end] {
        if {[regexp {^=+\s+=+\s*$} $line]} {
            incr borders
            if {$borders == 3} break
            continue
        }
        if {$borders == 0 || [string trim $line] eq "" || [regexp {^Group\s} $line]} continue
        if {[regexp {^\d+\s+``(\w+)\[(\d+)\]``\s+to\s+``(\w+)\[(\d+)\]``\s*$} $line -> first low last high]} {
            if {$first ne $last || $low > $high} {
                error "pins: unreadable range in '$line'"
            }
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend order "$first\[$bit\]"
            }
        } elseif {[regexp {^\d+\s+``(\w+)``} $line -> name]} {
            lappend order $name
        } else {
            error "pins: unreadable line in South edge pin order: '$line'"
        }
    }
    if {$borders != 3 || ![llength $order]} {
        error "pins: the South edge pin order table in $document is incomplete"
    }
    return $order
}

# From north to south: fabric clock and reset, AHB-Lite inputs, AHB-Lite outputs, core reset, test ports
proc west_pin_order {block} {
    set order {}
    foreach name {hclk hresetn hsel htrans hwrite hsize hburst hprot hready haddr hwdata hreadyout hresp hrdata irq
                  rst_n scan_en scan_in scan_out} {
        lappend order {*}[ports_named $block $name]
    }
    return $order
}
