# The tile's clock insertion delay at a corner in ps, midway between its earliest and latest register, from the
# rising clock's clock tree paths in the tile's Liberty view of that corner
proc tile_insertion {corner} {
    global tile_master tile_views
    set path $::env(TILE_VIEWS)/${tile_master}_[dict get $tile_views $corner].lib
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        error "clocks: no time unit in $path"
    }
    set times {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"}]
        if {![regexp $pattern $text -> time]} {
            error "clocks: no ${side}_clock_tree_path in $path"
        }
        lappend times [expr {$unit eq "ns" ? $time * 1000 : $time}]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc pin_of {iterm} {
    return [lindex [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0]
}

# The rising clock's arrival at an instance pin in ps, midway between early and late
proc rise_arrival {iterm corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[pin_of $iterm] vertices] 0] rise 1]
    if {![dict size $times]} {
        error "clocks: no clock reaches [[$iterm getInst] getName]"
    }
    return [expr {[dict get $times [lindex [dict keys $times] 0] $corner] * 1e12}]
}

proc tile_clock_pins {} {
    global tile_master tile_clock_pin
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} {
            lappend iterms [$inst findITerm $tile_clock_pin]
        }
    }
    return $iterms
}

# ps by which the tiles' registers are clocked ahead of the top's own, on average
proc tile_lead {corner} {
    global core_clock
    set sum 0.0
    set pins [tile_clock_pins]
    foreach iterm $pins {
        set sum [expr {$sum + [rise_arrival $iterm $corner]}]
    }
    return [expr {[mean_clock_arrival $core_clock $corner] - $sum / [llength $pins] - [tile_insertion $corner]}]
}

# Clock pins of the registers that the ports reach through logic, forward from inputs and back from outputs
proc port_registers {ports direction} {
    set block [ord::get_db_block]
    set nets {}
    foreach port [get_ports $ports] {
        lappend nets [[$block findBTerm [get_full_name $port]] getNet]
    }
    set registers {}
    foreach pin [all_registers -clock_pins] {
        dict set registers [sta::sta_to_db_inst [$pin instance]] $pin
    }
    set seen {}
    set pins {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[dict exists $registers $inst]} {
                lappend pins [dict get $registers $inst]
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
                if {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [lsort -unique $pins]
}

# LATENCY AND SKEW
# At each corner: the tiles' pins and registers against the top's register mean, and the port registers' spread
proc report_clock_balance {} {
    global core_clock
    set block [ord::get_db_block]
    set port_groups {
        {fill and drain inputs} input {fill_valid fill_addr[*] fill_data[*] drain_ready}
        {fill and drain outputs} output {fill_ready drain_valid drain_tag[*] drain_data[*]}
        {AHB-Lite inputs} input {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}
        {AHB-Lite outputs} output {hreadyout hresp hrdata[*] irq}
    }
    set port_sets {}
    foreach {name direction ports} $port_groups {
        lappend port_sets $name [port_registers $ports $direction]
    }
    foreach corner $::env(CORNERS) {
        set mean [mean_clock_arrival $core_clock $corner]
        set insertion [tile_insertion $corner]
        puts [format "clocks: %s %s register mean %.1f ps, tile insertion %.1f ps" $corner $core_clock $mean $insertion]
        foreach iterm [tile_clock_pins] {
            set arrival [rise_arrival $iterm $corner]
            puts [format "clocks: %s %s pin %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" $corner \
                [[$iterm getInst] getName] $arrival [expr {$arrival + $insertion}] \
                [expr {$arrival + $insertion - $mean}]]
        }
        set means {}
        set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
        dict for {clock pins} $latencies {
            set times {}
            dict for {pin corners} $pins {
                lappend times [expr {[dict get $corners $corner] * 1e12}]
            }
            dict set means $clock [mean_clock_arrival $clock $corner]
            puts [format "clocks: %s %s %d registers from %.1f to %.1f ps, mean %.1f ps" $corner $clock [llength $times] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $means $clock]]
        }
        foreach {name pins} $port_sets {
            set times {}
            foreach pin $pins {
                set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                dict for {clock corners} $arrival {
                    lappend times [expr {[dict get $corners $corner] * 1e12 - [dict get $means $clock]}]
                }
            }
            if {![llength $times]} {
                error "clocks: no registers on the paths of the $name"
            }
            puts [format "clocks: %s %s, %d registers, %+.1f to %+.1f ps from their clock's mean" $corner $name \
                [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
    }
}
