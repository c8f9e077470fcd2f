# CLOCK TREE
# Every register sits at the same depth: a trunk from the port to a buffer per macro column, a branch buffer per
# group of gates, then a gate (or a buffer for the ungated registers) and one leaf buffer. Gates are cloned so that
# each serves a compact group, and a gate's size follows the leaves it drives, so that no balancing delay is needed.
set clock_net [[$block findBTerm $clock_port] getNet]

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc xy_of {iterm} {
    lassign [$iterm getAvgXY] -> x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [xy_of $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Macro boxes in um, which no group of registers may reach across
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
}

proc across_macro {left bottom right top} {
    foreach box $::macro_boxes {
        lassign $box macro_left macro_bottom macro_right macro_top
        if {$left < $macro_left && $right > $macro_right && $bottom < $macro_top && $top > $macro_bottom} {
            return 1
        }
    }
    return 0
}

# Halves along the longer side (along x for a part across a macro) until no part has more than limit pins or lies
# across a macro, and from twice the smallest part on, none spans more than span um
proc bisect {iterms limit span {smallest 1}} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [xy_of $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $iterms]
    set across [across_macro [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys]]
    if {$count < 2 || ($count <= $limit && !$across && ($count < 2 * $smallest || max($dx, $dy) <= $span))} {
        return [list $iterms]
    }
    set axis [expr {$dx >= $dy || $across ? 0 : 1}]
    set keyed [lmap iterm $iterms {list [lindex [xy_of $iterm] $axis] $iterm}]
    set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span $smallest] \
        [bisect [lrange $sorted $half end] $limit $span $smallest]]
}

proc pin_of {iterm} {
    return [lindex [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A buffer at the centre of the pins, driving them; returns the new net
proc buffer_pins {iterms name {cell ""}} {
    lassign [centre_of $iterms] x y
    insert_buffer -buffer_cell [expr {$cell eq "" ? $::clock_buffer : $cell}] -load_pins [lmap iterm $iterms {pin_of $iterm}] -location [list $x $y] \
        -buffer_name clkbuf_$name -net_name clknet_$name
    set net [[lindex $iterms 0] getNet]
    $net setSigType CLOCK
    return $net
}

# Buffers and gates of the tree below a net
proc tree_cells {net} {
    set cells {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend cells {*}[tree_cells [$output getNet]]
                }
            }
        }
    }
    return $cells
}

# GATE CLONES
set group_nets {}
set clones 0
foreach iterm [loads_of $clock_net] {
    set gate [$iterm getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    set parts [bisect [loads_of $net] $clock_group_size $clock_group_span $clock_part_min]
    lassign [centre_of [lindex $parts 0]] x y
    $gate setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    lappend group_nets $net
    for {set part 1} {$part < [llength $parts]} {incr part} {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set part_net [odb::dbNet_create $block "[$net getName]_part$part"]
        $part_net setSigType CLOCK
        [$clone findITerm GCLK] connect $part_net
        foreach load [lindex $parts $part] {
            $load disconnect
            $load connect $part_net
        }
        lassign [centre_of [lindex $parts $part]] x y
        $clone setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $clone setPlacementStatus PLACED
        lappend group_nets $part_net
        incr clones
    }
}

# UNGATED ROOTS
set ungated {}
foreach iterm [loads_of $clock_net] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^ICG} [$master getName]] && ![$master isBlock]} {
        lappend ungated $iterm
    }
}
set index 0
foreach part [bisect $ungated $clock_group_size $clock_group_span $clock_part_min] {
    lappend group_nets [buffer_pins $part ungated_$index]
    incr index
}
puts "clock_tree: [llength $group_nets] groups, $clones gate clones, $index of them ungated with [llength $ungated]\
    registers"

# LEAVES
set leaves 0
foreach net $group_nets {
    foreach part [bisect [loads_of $net] $clock_cluster_size $clock_cluster_diameter] {
        buffer_pins $part leaf_$leaves
        incr leaves
    }
}

# GATE SIZES
set sizes {}
foreach net $group_nets {
    set gate [[driver_of $net] getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
    set cell [lindex $clock_gate_cells [expr {min([llength [loads_of $net]], [llength $clock_gate_cells]) - 1}]]
    $gate swapMaster [[ord::get_db] findMaster $cell]
    dict incr sizes $cell
}
puts "clock_tree: $leaves leaves, gates $sizes"

# TRUNK
set core [$block getCoreArea]
set column_pitch [expr {[$core dx] / 1000.0 / $macro_columns}]
set core_left [expr {[$core xMin] / 1000.0}]
set columns {}
foreach iterm [loads_of $clock_net] {
    lassign [xy_of $iterm] x y
    dict lappend columns [expr {min($macro_columns - 1, int(($x - $core_left) / $column_pitch))}] $iterm
}
set trunk_nets {}
set branches 0
set column_inputs {}
dict for {column members} $columns {
    set branch_inputs {}
    foreach part [bisect $members $trunk_fanout $trunk_span] {
        set net [buffer_pins $part branch_$branches $trunk_buffer]
        lappend trunk_nets $net
        lappend branch_inputs [[[driver_of $net] getInst] findITerm A]
        incr branches
    }
    set net [buffer_pins $branch_inputs column_$column $trunk_buffer]
    lappend trunk_nets $net
    lappend column_inputs [[[driver_of $net] getInst] findITerm A]
}

# The root stands just inside the core above the clock pin
set box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set root_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
set root_y [expr {[$core yMin] / 1000.0 + $trunk_root_offset}]
insert_buffer -buffer_cell $trunk_buffer -load_pins [lmap iterm $column_inputs {pin_of $iterm}] \
    -location [list $root_x $root_y] -buffer_name clkbuf_root -net_name clknet_root
set root_net [[lindex $column_inputs 0] getNet]
$root_net setSigType CLOCK
lappend trunk_nets $root_net
puts "clock_tree: trunk of $branches branches under [llength $column_inputs] column buffers"
