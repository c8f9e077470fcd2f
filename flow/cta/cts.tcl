source flow/tcl/load.tcl
source $level/backend.tcl
source $level/clocks.tcl
load_database placed
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# CLOCK GATE SPLIT
# A gate of the RTL clocks up to 268 registers along the whole strip, so its own tree would clock it some 300 ps
# ahead of them and leave its enable that much less time. Each gate is cloned for every band of the strip that holds
# its registers, and a clone drives only the registers of its band.
set gate_clones 0
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm $clock_gate_output] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list [expr {[lindex [$iterm getAvgXY] 1] / 1000.0}] $iterm]
        }
    }
    set sinks [lsort -real -index 0 $sinks]
    set span [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
    set bands [expr {max(int(ceil([llength $sinks] / double($gate_max_fanout))), int(ceil($span / $gate_max_span)))}]
    if {$bands < 2} continue
    set size [expr {int(ceil([llength $sinks] / double($bands)))}]
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $sinks [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        if {![llength $members]} break
        if {$band == 0} {
            set gate $inst
            $gate swapMaster $gate_master
        } else {
            set gate [odb::dbInst_create $block $gate_master "[$inst getName]_clone$band"]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getMTerm] eq [[$inst findITerm $clock_gate_output] getMTerm]} continue
                [$gate findITerm [[$iterm getMTerm] getName]] connect $net
            }
            set net [odb::dbNet_create $block "[$output getName]_clone$band"]
            [$gate findITerm $clock_gate_output] connect $net
            foreach member $members {
                set iterm [lindex $member 1]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_clones
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign [[lindex $member 1] getAvgXY] -> x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $gate setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
        $gate setPlacementStatus PLACED
    }
}
puts "cts: $gate_clones clock gate clones"
global_connect
detailed_placement

# TILE CLOCK PINS
# The tiles leave the tree builder's macro tree, which balances them only coarsely, and get a branch of their own
set clock_net [[$block findBTerm $core_clock] getNet]
set tile_pins [tile_clock_pins]
foreach iterm $tile_pins {
    $iterm disconnect
}

# REGISTER TREES
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# Inputs of the register trees' roots, which delay buffers may go ahead of
set register_roots [lmap iterm [$clock_net getITerms] {pin_of $iterm}]

# insert_buffer appends a number to the names it is given, so the new buffer is found by what it drives
proc insert_clock_buffer {cell loads location name} {
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location -buffer_name $name \
        -net_name [string map {clkbuf clknet} $name]
    set inst [sta::sta_to_db_inst [[lindex $loads 0] instance]]
    set iterm [$inst findITerm [get_property [lindex $loads 0] lib_pin_name]]
    return [[[$iterm getNet] getFirstOutput] getInst]
}

proc remove_clock_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# TILE BRANCH
# From the clk pin up the middle channel to the strip's centre, then an H-tree: a buffer for each half of the strip
# and one for each column, between the column's two tile pins
foreach iterm $tile_pins {
    $iterm connect $clock_net
}
set tile_sinks [lmap iterm $tile_pins {pin_of $iterm}]
set port_box [[lindex [[$block findBTerm $core_clock] getBPins] 0] getBBox]
set trunk_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [$port_box yMin]]
set sum_y 0.0
foreach iterm $tile_pins {
    set sum_y [expr {$sum_y + [lindex [$iterm getAvgXY] 2] / 1000.0}]
}
set strip_y [expr {$sum_y / [llength $tile_pins]}]

set trunk {}
foreach rise $trunk_stops {
    lappend trunk [insert_clock_buffer $tile_buffer $tile_sinks [list $trunk_x [expr {$port_y + $rise}]] \
        clkbuf_tile_trunk_[llength $trunk]]
}
insert_clock_buffer $tile_buffer $tile_sinks [list $trunk_x $strip_y] clkbuf_tile_centre

set halves {}
set columns {}
foreach iterm $tile_pins {
    set x [expr {[lindex [$iterm getAvgXY] 1] / 1000.0}]
    dict lappend halves [expr {$x < $trunk_x ? "west" : "east"}] $iterm
    dict lappend columns [format %.1f $x] $iterm
}
dict for {half iterms} $halves {
    set sum_x 0.0
    foreach iterm $iterms {
        set sum_x [expr {$sum_x + [lindex [$iterm getAvgXY] 1] / 1000.0}]
    }
    insert_clock_buffer $tile_buffer [lmap iterm $iterms {pin_of $iterm}] \
        [list [expr {$sum_x / [llength $iterms]}] $strip_y] clkbuf_tile_$half
}
set column 0
dict for {x iterms} $columns {
    insert_clock_buffer $tile_buffer [lmap iterm $iterms {pin_of $iterm}] [list $x $strip_y] \
        clkbuf_tile_column_$column
    incr column
}

# BALANCE
# The tiles' registers must be clocked with the top's, so the tiles' pins lead by the tile's insertion delay. Delay
# buffers go after the trunk's first stop when the tiles lead too much, or ahead of the register trees when they
# lead too little. The count follows from the first buffer's step and is then corrected one at a time, and the last
# buffer is sized to trim the rest.
set original_roots $register_roots
set delays {}

proc add_delay {side} {
    global clock_buffer trunk trunk_x trunk_stops port_y register_roots delays
    if {$side > 0} {
        set loads {}
        foreach iterm [[[[lindex $trunk 0] findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [pin_of $iterm]
            }
        }
        set location [list $trunk_x [expr {$port_y + [lindex $trunk_stops 0]}]]
        lappend delays [insert_clock_buffer $clock_buffer $loads $location clkbuf_tile_delay]
    } else {
        lappend delays [insert_clock_buffer $clock_buffer $register_roots [list $trunk_x $port_y] clkbuf_register_delay]
        set register_roots [list [pin_of [[lindex $delays end] findITerm A]]]
    }
}

proc remove_delay {} {
    global delays register_roots original_roots
    remove_clock_buffer [lindex $delays end]
    set delays [lrange $delays 0 end-1]
    set register_roots [expr {[llength $delays] ? [list [pin_of [[lindex $delays end] findITerm A]]] : $original_roots}]
}

proc measured_lead {} {
    global balance_corner
    estimate_parasitics -placement
    return [tile_lead $balance_corner]
}

set lead [measured_lead]
puts [format "cts: tiles lead the top's registers by %.1f ps at %s before balancing" $lead $balance_corner]
set side [expr {$lead > 0 ? 1 : -1}]
add_delay $side
set step [expr {$lead - [measured_lead]}]
set count 0
if {$step * $side > 0} {
    set count [expr {min($max_delay_buffers, int(round($lead / $step)))}]
}
while {[llength $delays] < $count} {
    add_delay $side
}
set lead [measured_lead]
while {$lead * $side > 0 && [llength $delays] < $max_delay_buffers} {
    add_delay $side
    set next [measured_lead]
    if {abs($next) >= abs($lead)} {
        remove_delay
        break
    }
    set lead $next
}
while {$lead * $side < 0 && [llength $delays]} {
    remove_delay
    set next [measured_lead]
    if {abs($next) >= abs($lead)} {
        add_delay $side
        break
    }
    set lead $next
}
set lead [measured_lead]

if {[llength $delays]} {
    set last [get_cells [[lindex $delays end] getName]]
    set best [list [expr {abs($lead)}] [[[lindex $delays end] getMaster] getName]]
    foreach cell $trim_buffers {
        replace_cell $last $cell
        set trial [expr {abs([measured_lead])}]
        if {$trial < [lindex $best 0]} {
            set best [list $trial $cell]
        }
    }
    replace_cell $last [lindex $best 1]
    estimate_parasitics -placement
}
set delays [llength $delays]
foreach corner $::env(CORNERS) {
    puts [format "cts: %d delay buffers, tiles lead the top's registers by %.1f ps at %s" $delays \
        [tile_lead $corner] $corner]
}

detailed_placement

# PORT BUDGETS
# The constraints count port delays from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin \
    -max_buffer_percent $max_hold_buffer_percent
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
free_port_names
write_db $build/cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_balance
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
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
