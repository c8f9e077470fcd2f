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

# REGISTER BANDS
# The tree builder balances the gates' clones by the delay of the trees below them, but its own register tree only by
# wire length, and along this strip that left the free registers 90 ps apart. The free registers are given a buffer
# for each band of the strip, as the gates are, so that the builder balances them with the gates.
set register_cells {}
foreach pin [all_registers -clock_pins] {
    dict set register_cells [sta::sta_to_db_inst [$pin instance]] 1
}
set clock_net [[$block findBTerm $core_clock] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $register_cells $inst]} continue
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    lappend sinks [list [expr {[lindex [$iterm getAvgXY] 1] / 1000.0}] $iterm]
}
set bands {}
set band {}
foreach sink [lsort -real -index 0 $sinks] {
    set full [expr {[llength $band] >= $gate_max_fanout}]
    if {$full || ([llength $band] && [lindex $sink 0] - [lindex $band 0 0] > $gate_max_span)} {
        lappend bands $band
        set band {}
    }
    lappend band $sink
}
lappend bands $band
set band_master [[ord::get_db] findMaster $clock_buffer]
set band_buffers {}
set index 0
foreach band $bands {
    set buffer [odb::dbInst_create $block $band_master clkbuf_band_$index]
    dict set band_buffers $buffer 1
    set net [odb::dbNet_create $block clknet_band_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $band {
        set iterm [lindex $sink 1]
        lassign [$iterm getAvgXY] -> x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {round($sum_x / [llength $band])}] [expr {round($sum_y / [llength $band])}]
    $buffer setPlacementStatus PLACED
    incr index
}
puts "cts: [llength $sinks] free registers in [llength $bands] bands"
global_connect
detailed_placement

# TILE CLOCK PINS
# The tiles leave the tree builder's macro tree, which balances them only coarsely, and get a branch of their own
set tile_pins [tile_clock_pins]
foreach iterm $tile_pins {
    $iterm disconnect
}

# CLUSTER BOUNDS
# The tree builder scales its sinks' region to a unit square before it clusters them, and divides the diameter by the
# region's shorter side, so along this strip the diameter bounded nothing and a leaf spanned up to 168 um (third
# build). The diameters are given shrunk by the region's aspect ratio, so that they bound a leaf along the strip.
set xs {}
set ys {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
}
set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
set aspect [expr {double(min($width, $height)) / max($width, $height)}]
puts [format "cts: sinks span %.1f by %.1f um, cluster diameters scaled by %.4f" [expr {$width / 1000.0}] \
    [expr {$height / 1000.0}] $aspect]

# REGISTER TREES
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter [expr {$clock_cluster_diameter * $aspect}] \
    -macro_clustering_size $gate_cluster_size \
    -macro_clustering_max_diameter [expr {$gate_cluster_diameter * $aspect}] -repair_clock_nets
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

# PORT REGISTERS
# The registers on the fill and drain ports' paths must be clocked within the specification's port skew of the
# register mean at every corner, while the builder's delay buffers leave some gates and bands 30 to 55 ps from it at
# SS. The port registers are grouped by the gate or band buffer above them, and each group further than port_trim ps
# from the mean at either corner is moved: a late group's root pin goes up past the buffer that drives it, an early
# one gets a delay buffer of the size from trim_buffers that centres it best. A round's moves are measured together
# at both corners, and a move is undone where its group's worst corner gets no closer.
set port_roots {}
set port_members {}
foreach pin [lsort -unique [concat \
        [port_registers {fill_valid fill_addr[*] fill_data[*] drain_ready} input] \
        [port_registers {fill_ready drain_valid drain_tag[*] drain_data[*]} output]]] {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getNet]
    while {[$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
            set root [$inst findITerm $clock_gate_input]
        } elseif {[dict exists $band_buffers $inst]} {
            set root [$inst findITerm A]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        } else {
            break
        }
        dict set port_roots [$inst getName] $root
        dict lappend port_members [$inst getName] $pin
        break
    }
}

# Each group's distance from the mean in ps, at its furthest register and worst corner, with its side (-1 early,
# 1 late), and the largest of them
proc port_offsets {} {
    global core_clock port_members
    estimate_parasitics -placement
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $core_clock]
    foreach corner $::env(CORNERS) {
        set sum 0.0
        dict for {pin corners} $latencies {
            set sum [expr {$sum + [dict get $corners $corner]}]
        }
        set mean($corner) [expr {$sum / [dict size $latencies]}]
    }
    set offsets {}
    set worst 0.0
    dict for {key pins} $port_members {
        set far 0.0
        set side 0.0
        foreach pin $pins {
            foreach corner $::env(CORNERS) {
                set offset [expr {([dict get $latencies $pin $corner] - $mean($corner)) * 1e12}]
                set far [expr {max($far, abs($offset))}]
                set side [expr {$side + $offset}]
            }
        }
        dict set offsets $key [list $far [expr {$side < 0 ? -1 : 1}]]
        set worst [expr {max($worst, $far)}]
    }
    return [list $worst $offsets]
}

proc add_port_delay {root cell} {
    global block
    set index 0
    while {[$block findInst clkbuf_port_delay_$index] ne "NULL"} {
        incr index
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_port_delay_$index]
    set net [odb::dbNet_create $block clknet_port_delay_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$root getNet]
    [$inst findITerm Y] connect $net
    $root disconnect
    $root connect $net
    lassign [$root getAvgXY] -> x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc move_root {root net} {
    $root disconnect
    $root connect $net
}

lassign [port_offsets] worst offsets
puts [format "cts: port registers up to %.1f ps from the mean before the trim" $worst]
set trim_moves 0
set trim_delays 0
for {set round 0} {$round < $max_trim_rounds} {incr round} {
    set moves {}
    set port_delays {}
    dict for {key offset} $offsets {
        lassign $offset far side
        if {$far <= $port_trim} continue
        set root [dict get $port_roots $key]
        set driver [[[$root getNet] getFirstOutput] getInst]
        if {$side < 0} {
            dict set port_delays $key [list [add_port_delay $root [lindex $trim_buffers 0]] {}]
        } elseif {[string match BUF* [[$driver getMaster] getName]]} {
            dict set moves $key [$root getNet]
            move_root $root [[$driver findITerm A] getNet]
        }
    }
    if {![dict size $moves] && ![dict size $port_delays]} break

    # Every delay buffer takes each size in turn and keeps the one that brings its group closest
    foreach cell $trim_buffers {
        dict for {key delay} $port_delays {
            [lindex $delay 0] swapMaster [[ord::get_db] findMaster $cell]
        }
        lassign [port_offsets] trial_worst trial_offsets
        dict for {key delay} $port_delays {
            set trial [lindex [dict get $trial_offsets $key] 0]
            set best [lindex $delay 1]
            if {$trial < [lindex [dict get $offsets $key] 0] && (![llength $best] || $trial < [lindex $best 0])} {
                dict set port_delays $key [list [lindex $delay 0] [list $trial $cell]]
            }
        }
        if {$cell ne [lindex $trim_buffers 0]} continue
        dict for {key lower} $moves {
            if {[lindex [dict get $trial_offsets $key] 0] >= [lindex [dict get $offsets $key] 0]} {
                move_root [dict get $port_roots $key] $lower
                dict unset moves $key
            }
        }
    }
    set kept 0
    dict for {key delay} $port_delays {
        lassign $delay inst best
        if {[llength $best]} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            incr kept
        } else {
            remove_clock_buffer $inst
        }
    }
    incr trim_moves [dict size $moves]
    incr trim_delays $kept

    # A buffer that drove only a moved root is left without loads
    foreach lower [lsort -unique [dict values $moves]] {
        if {[llength [$lower getITerms]] == 1} {
            odb::dbInst_destroy [[$lower getFirstOutput] getInst]
            odb::dbNet_destroy $lower
        }
    }
    lassign [port_offsets] worst offsets
    puts [format "cts: port trim round %d moved %d roots up and kept %d of %d delay buffers, up to %.1f ps out" \
        $round [dict size $moves] $kept [dict size $port_delays] $worst]
}
puts [format "cts: port trim moved %d roots up and added %d delay buffers, port registers up to %.1f ps from the mean" \
    $trim_moves $trim_delays $worst]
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
