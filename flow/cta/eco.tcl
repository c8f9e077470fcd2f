source flow/tcl/load.tcl
source $level/backend.tcl
source $level/clocks.tcl
load_database routed
set block [ord::get_db_block]
# The router takes its layer ranges once, at its first run. No clock net is routed again here, so the clock range
# serves the long nets, which are clock nets for their own run below.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $long_net_layers -]
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

source $level/eco_parasitics.tcl

proc report_eco_timing {} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    foreach corner $::env(CORNERS) {
        report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
    }
    report_check_types -removal -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}

# {net {total M2 M3 M4 M5 M6 M7}} in um, of the detailed routes of nets
proc route_lengths {nets file} {
    suppress_message GRT 240
    grt::create_wl_report_file $file 1
    foreach net $nets {
        grt::report_net_wire_length $net 0 1 1 $file
    }
    unsuppress_message GRT 240
    set lengths {}
    set input [open $file]
    gets $input
    while {[gets $input line] >= 0} {
        dict set lengths [lindex $line 1] [concat [lindex $line 2] [lrange $line 6 11]]
    }
    close $input
    return $lengths
}

proc report_longest {lengths count} {
    set rows [lsort -real -decreasing -index 1 [lmap {name row} $lengths {list $name {*}$row}]]
    foreach row [lrange $rows 0 $count-1] {
        puts [format "eco: %-32s %6.1f um, on M2 to M7 %s" [lindex $row 0] [lindex $row 1] [lrange $row 2 end]]
    }
}

# The Vt flavours of a cell share one layout, so a swap between them keeps every pin and wire in place
proc footprint {master} {
    global vt_suffix
    return [regsub $vt_suffix $master {}]
}

# {{instance {footprint location orientation}} {net pins}} of the block
proc snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set nets [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }
    return [list $cells $nets]
}

# Names of the nets that exist after and whose pins changed between two snapshots, or sit on a cell that was
# added, moved or resized
proc changed_nets {before after} {
    lassign $before cells_before nets_before
    lassign $after cells_after nets_after
    set changed {}
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set changed $name 1
            continue
        }
        foreach pin $pins {
            set inst [lindex $pin 0]
            if {[llength $pin] == 2 && (![dict exists $cells_before $inst]
                || [dict get $cells_after $inst] ne [dict get $cells_before $inst])} {
                dict set changed $name 1
                break
            }
        }
    }
    return [dict keys $changed]
}

# Legalizes new and resized cells only, so that every other cell keeps its routed place
proc legalize_changed {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists [lindex $before 0] $name]
            && [lindex [dict get [lindex $before 0] $name] 0] eq [footprint [[$inst getMaster] getName]]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# CONSTRAINTS
# Read on the extracted wires, since the port budgets count from the register nearest the mean clock arrival
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/routed.spef
}
set ::clock_tree_built 1
read_constraints

# Shift mode times rst_n as an input of clk, where func has no hold or removal check from it. scan_en is free, so
# every other shift path is timed in func already.
unset_path_exceptions -hold -from [get_ports $core_reset_port]
set_input_delay {*}[at_mean_arrival $core_clock] -min 0 [get_ports $core_reset_port]

# BEFORE
report_eco_timing
set routed {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        lappend routed $net
    }
}
set lengths [route_lengths $routed $build/eco_lengths.csv]
report_longest $lengths 10
set long {}
dict for {name row} $lengths {
    lassign $row total m2 m3
    if {$total > $long_net_length && $m2 + $m3 > $long_net_low_length} {
        dict set long $name 1
    }
}
puts "eco: [dict size $long] nets over $long_net_length um with over $long_net_low_length um on M2 and M3"

# REPAIR
# Long nets will be routed again on the upper layers, so they take estimates at the wire RC of those layers, while
# every other net keeps its extracted parasitics
read_parasitics [dict keys $long]
puts "eco: timing on the extracted wires and the long nets' estimates, before repair"
report_eco_timing
# A register resized would move its clock pin, and the clock nets keep their wires
set_dont_use {DFF*}
set before [snapshot $block]
# insert_buffer needs the placer's grid, which a legalization with every cell in place sets up
legalize_changed $block $before
repair_design -slew_margin $eco_slew_margin
# No buffer is removed: a removal joins two routed nets into one that only the estimate times. In the third clean
# build the removal of place8499 (a BUFx3 at x = 400 um) joined net13228, 86 um from wire13230 at x = 328 um, to the
# four column-copy address pins at 406 and 536 um behind it (228 um routed after, on M2 and M4), which the final
# extraction read at 436.7 ps of slew, on the worst setup path (-42.2 ps).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent $max_hold_buffer_percent

# Hold repair leaves endpoints that it finds no room for (RSZ-0064). Each takes a chain of buffers beside it, one
# for every hold_buffer_delay of the miss, while its setup slack allows. The list is read first and the chains
# inserted after, since a slack query between insertions would time the new nets without wires.
set hold_chains {}
set pins [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    get_property $path endpoint
}]
foreach pin $pins {
    set count [expr {min($max_hold_chain, int(ceil((-[get_property $pin slack_min] + 1.0) / $hold_buffer_delay)))}]
    if {[get_property $pin slack_max] > $eco_setup_margin + $count * 2 * $hold_buffer_delay} {
        lappend hold_chains $pin $count
    }
}
set inserted 0
foreach {pin count} $hold_chains {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name hold_eco -net_name net_hold_eco
        incr inserted
    }
}
puts "eco: [expr {[llength $hold_chains] / 2}] of [llength $pins] hold endpoints took $inserted buffers"

# LEGALIZATION
legalize_changed $block $before
global_connect
check_placement -verbose
report_eco_timing

# Access points of every pin again, with the new cells in place. The database keeps those of the first route, and
# without this step the router stopped in its third pass on pins of unchanged nets (DRT-1231).
pin_access

# GLOBAL ROUTE
# A global route here takes only the nets that are added to it. Its incremental mode can't serve: begun after repair
# it finds no changed net, and begun before, repair_timing stops in it with GRT-0703.
set after [snapshot $block]
set resized 0
set added 0
dict for {name state} [lindex $after 0] {
    if {![dict exists [lindex $before 0] $name]} {
        incr added
    } elseif {[lindex [dict get [lindex $before 0] $name] 0] ne [lindex $state 0]} {
        incr resized
    }
}
set changed [changed_nets $before $after]
# Estimates from the global route are not used, and they miss the pins of every net still without one
suppress_message EST 26
set rerouted 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $long $name]} continue
    if {[$net getSigType] eq "CLOCK"} {
        error "eco: clock net $name changed"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
    incr rerouted
}

# The router gives a layer range of its own only to clock nets, so the long nets are clock nets for its run
set raised {}
foreach name [dict keys $long] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setSigType CLOCK
    grt::add_net_to_route $net
    lappend raised $net
}
global_route -congestion_report_file $build/congestion_eco.rpt -verbose
foreach net $raised {
    $net setSigType SIGNAL
}
# The detailed router reads the clock layer range from the block too, and reroutes clock nets wherever its passes
# rip up a region. With the long nets' M6 and M7 left there, it pulled the gated clock nets from their M1 and M2
# pins up to M6 and stayed at 2,491 spacing violations at their gate clones (clean build at 4c5702a). The clock
# range goes back to the one the tree was routed in.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
puts "eco: $added cells added, $resized resized, [llength $changed] nets changed, $rerouted routed again,\
    [llength $raised] long nets on [join $long_net_layers { and }]"

# DETAILED ROUTE
# Every net's wires go, and the router starts from the guides, as the routed stage did. With the routed wires kept
# (second clean build at 032b436), its first pass still took as long as a full route's (53 minutes), its second pass
# ended with 4,078 violations against the full route's 1,214 (M1 and M2 spacing at unchanged pins, shorts on M4 and
# M6), and it stopped twice on DRT-1231 at pins of unchanged scan flops (u_ahb_regs, u_fill_route), in its first and
# third pass. The full route from the same guides had ended clean.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "eco: $cleared nets lose their wires and route again from their guides"
# The router can stop on a pin without an access point (DRT-1231). The nets of that cell lose their wires too, and
# the route starts again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $build/eco_drc.rpt -output_maze $build/eco_maze.log -drc_report_iter_step 5 -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt >= $eco_route_attempts} {
        error "eco: detailed route failed in attempt $attempt: $message"
    }
    foreach {-> pin} $pins {
        # The router prints the database's name, whose brackets may or may not carry escapes there
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 $slash-1]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [string range $pin 0 $slash-1]]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance for $pin"
        }
        # Every signal net of the cell loses its wires, since the neighbours' wires can block the pin's access
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            puts "eco: [$net getName] loses its wires for $pin, attempt [expr {$attempt + 1}]"
        }
    }
}

# AFTER
set raised_lengths [route_lengths $raised $build/eco_lengths_long.csv]
report_longest $raised_lengths 10
foreach {stage table} [list before $lengths after $raised_lengths] {
    set sums {0 0 0}
    foreach net $raised {
        lassign [dict get $table [$net getName]] total m2 m3 m4 m5 m6 m7
        set sums [list [expr {[lindex $sums 0] + $total}] [expr {[lindex $sums 1] + $m2 + $m3}] \
            [expr {[lindex $sums 2] + $m6 + $m7}]]
    }
    puts [format "eco: long nets %s, %.0f um, %.0f um on M2 and M3, %.0f um on M6 and M7" $stage {*}$sums]
}

check_antennas -report_file $build/eco_antennas.log
free_port_names
write_db $build/eco.odb

# The router ends after its last pass whatever is left
set input [open $build/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $input]]
close $input
if {$violations} {
    error "eco: $violations routing violations left, in $build/eco_drc.rpt"
}
