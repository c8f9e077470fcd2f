source flow/tcl/load.tcl
source $level/backend.tcl
load_database placed
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# MACRO CLOCK PINS
set macro_sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master]} continue
    set iterm [$inst findITerm [dict get $macro_clock_pins $master]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_sinks $iterm [$net getName]
    $iterm disconnect
}
puts "cts: [expr {[llength $macro_sinks] / 2}] macro clock pins taken off the tree"

source flow/tcl/clock_tree.tcl
set_propagated_clock [all_clocks]

# MACRO BRANCH
# The macros of a clock get a branch of their own, fed from the trunk net whose arrival brings them nearest the
# registers' mean. A leaf of the register tree would carry a macro's 25 fF pin down a long wire, over 100 ps late,
# and slow its registers too. The branch's root sits below the macros and each column's buffer between its pins,
# since wires across a macro detour around it, which the estimate can't see.
proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# {clock ps}: the rising clock's arrival at an instance pin
proc rise_arrival {iterm corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[pin_of $iterm] vertices] 0] rise 1]
    set clock [lindex [dict keys $times] 0]
    return [list $clock [expr {[dict get $times $clock $corner] * 1e12}]]
}

# {x y} in um: the mean place of instance pins
proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] -> x y
        set sum_x [expr {$sum_x + $x / 1000.0}]
        set sum_y [expr {$sum_y + $y / 1000.0}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc mean_arrival {iterms corner} {
    set sum 0.0
    foreach iterm $iterms {
        lassign [rise_arrival $iterm $corner] clock time
        set sum [expr {$sum + $time}]
    }
    return [list $clock [expr {$sum / [llength $iterms]}]]
}

set corner [lindex $::env(CORNERS) 0]
set macro_roots {}
foreach {iterm name} $macro_sinks {
    dict lappend macro_roots $name $iterm
}
set branch 0
dict for {name iterms} $macro_roots {
    # Taps: each trunk net, with a pin on it
    set chain {}
    foreach net $trunk_nets {
        lappend chain $net [lindex [loads_of $net] 0]
    }
    set tap [lindex $chain 0]

    # A buffer for each column of macros, fed by one below them
    set columns {}
    foreach iterm $iterms {
        $iterm connect $tap
        lassign [centre [list $iterm]] x y
        foreach key [dict keys $columns] {
            if {abs($key - $x) <= $macro_column_width} {
                set x $key
                break
            }
        }
        dict lappend columns $x $iterm
    }
    set centres [lmap {key members} $columns {centre $members}]
    set sum_x 0.0
    set bottom Inf
    foreach point $centres {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
    }
    foreach iterm $iterms {
        set bottom [expr {min($bottom, [[[$iterm getInst] getBBox] yMin] / 1000.0)}]
    }

    # The root stands in the middle of the channel nearest the columns' mean, since the rows beside a bank's halo
    # are fed from one side only: clock buffers there set the drop's worst point twice
    set root_x [expr {$sum_x / [llength $centres]}]
    set channel_x $root_x
    set previous_right [expr {[[$block getCoreArea] xMin] / 1000.0}]
    set spans [lmap iterm $iterms {
        set box [[$iterm getInst] getBBox]
        list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]
    }]
    foreach span [lsort -real -index 0 -unique $spans] {
        lassign $span left right
        if {$left > $previous_right} {
            set middle [expr {($left + $previous_right) / 2}]
            if {$channel_x == $root_x || abs($middle - $root_x) < abs($channel_x - $root_x)} {
                set channel_x $middle
            }
        }
        set previous_right $right
    }
    insert_buffer -buffer_cell $clock_buffer -load_pins [lmap iterm $iterms {pin_of $iterm}] \
        -location [list $channel_x [expr {$bottom - $macro_trunk_offset}]] \
        -buffer_name clkbuf_macro_$branch -net_name clknet_macro_$branch
    set root_input [input_of [[driver_of [[lindex $iterms 0] getNet]] getInst]]
    foreach {key members} $columns point $centres {
        insert_buffer -buffer_cell $clock_buffer -load_pins [lmap iterm $members {pin_of $iterm}] -location $point \
            -buffer_name clkbuf_macro_${branch}_column -net_name clknet_macro_${branch}_column
    }

    # Move the branch to the tap that brings its mean arrival nearest the registers'
    if {[llength $chain]} {
        estimate_parasitics -placement
        lassign [mean_arrival $iterms $corner] clock macro_mean
        set register_mean [mean_clock_arrival $clock $corner]
        lassign [rise_arrival [lindex $chain 1] $corner] clock tap_arrival
        set target [expr {$register_mean - ($macro_mean - $tap_arrival)}]
        set best Inf
        foreach {net consumer} $chain {
            lassign [rise_arrival $consumer $corner] clock arrival
            if {abs($arrival - $target) < $best} {
                set best [expr {abs($arrival - $target)}]
                set tap $net
            }
        }
        $root_input disconnect
        $root_input connect $tap
    }
    estimate_parasitics -placement
    lassign [mean_arrival $iterms $corner] clock macro_mean
    set root_buffer [$root_input getInst]
    puts "cts: macro branch buffer [$root_buffer getName] at [$root_buffer getLocation]"
    puts [format "cts: %d macro pins of %s from %s, mean arrival %.1f ps against the registers' %.1f ps at %s" \
        [llength $iterms] $name [$tap getName] $macro_mean [mean_clock_arrival $clock $corner] $corner]
    incr branch
}

join_fences
detailed_placement

# The tree keeps its places through the repairs' legalization, which would move its cells away from their loads
set tree [tree_cells [[$block findBTerm $clock_port] getNet]]
foreach inst $tree {
    $inst setPlacementStatus FIRM
}
puts "cts: [llength $tree] cells of the tree fixed in place"

# PORT BUDGETS
# The constraints count port delays from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $repair_setup_margin
join_fences
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
free_port_names
write_db $build/cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 3 -corner [lindex $::env(CORNERS) 0] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -corner [lindex $::env(CORNERS) 1] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_design_area
