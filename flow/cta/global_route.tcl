source flow/tcl/load.tcl
source $level/backend.tcl
source $level/clocks.tcl
load_database cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK NET RULES
# Incremental global routing stopped on a two-pin net of the tree under its non-default rule (GRT-0183, heap
# underflow in 3D maze routing), a gate clone and its first buffer 0.5 um apart. Nets of the tree whose pins lie
# within short_clock_net um route under the default rule, where the wider spacing gains nothing. Taking the rule off
# every net of the tree moved the tiles' clock pins 20 ps later against the top's registers at global route.
set short_clock_net 5.0
set block [ord::get_db_block]
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] -> x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
        [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$span < $short_clock_net} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "global_route: non-default rule taken off $ruled short clock nets"

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
# The port budgets count from the register whose clock arrival lies nearest the mean, chosen when the constraints
# are read. Read before any wire was estimated, they took u_drain_collect/next_beat, 116 ps after the mean once the
# wires were in, and every input path lost that much (438 endpoints, -390.7 ps). They are read again on the
# global route's wires.
read_constraints

# Shift mode times rst_n as an input of clk, where func has no hold or removal check from it. scan_en is free, so
# every other shift path is timed in func already.
unset_path_exceptions -hold -from [get_ports $core_reset_port]
set_input_delay {*}[at_mean_arrival $core_clock] -min 0 [get_ports $core_reset_port]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_design.rpt

# The tiles' lead on the global route's wires. No correction is made here: for the first top's tree, global routing
# read the tiles' registers 14 ps ahead of the top's at SS and 18 ps behind at FF, while its final extraction put
# them 19 to 49 ps ahead at SS and between 12 ps ahead and 16 ps behind at FF.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    puts [format "global_route: tiles lead the top's registers by %.1f ps at %s" [tile_lead $corner] $corner]
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $repair_setup_margin \
    -max_buffer_percent $max_hold_buffer_percent

# Hold repair leaves endpoints that it finds no room for (RSZ-0064), such as the fill port's inputs into registers
# behind the fill path's clock gates (-38.7 ps at SS in the first top's sign-off run). Each takes a chain of buffers
# beside it, one for every hold_buffer_delay of the miss, while its setup slack allows. The list is read first and
# the chains inserted after, since a slack query between insertions would estimate the new nets without routes.
set hold_chains {}
set pins [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    get_property $path endpoint
}]
foreach pin $pins {
    set count [expr {min($max_hold_chain, int(ceil((-[get_property $pin slack_min] + 1.0) / $hold_buffer_delay)))}]
    if {[get_property $pin slack_max] > $repair_setup_margin + $count * 2 * $hold_buffer_delay} {
        lappend hold_chains $pin $count
    }
}
# The placer's grid, which insert_buffer needs, is set up by a first legalisation
detailed_placement
set inserted 0
foreach {pin count} $hold_chains {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name hold_chain -net_name net_hold_chain
        incr inserted
    }
}
puts "global_route: [expr {[llength $hold_chains] / 2}] of [llength $pins] hold endpoints took $inserted buffers"

# Hold buffers at the far end of long nets break the slew limit, and extraction finds long wires slower than the
# global route's estimate (0.511 ns against the limit of 0.32 in the first top's sign-off run): long wires are split
repair_design -max_wire_length $route_max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_timing.rpt

global_connect
check_placement -verbose
write_guides $build/route.guide
free_port_names
write_db $build/global_route.odb

# REPORTS
estimate_parasitics -global_routing
report_clock_balance
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 5 -corner [lindex $::env(CORNERS) 0] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -corner [lindex $::env(CORNERS) 1] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
