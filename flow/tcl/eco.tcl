source flow/tcl/load.tcl
source $level/backend.tcl
source $level/eco.tcl
set source $::env(ECO_SOURCE)
load_database $source
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/$source.spef
}
# Read on the extracted wires, since the port budgets count from the register nearest the mean clock arrival
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set slow [lindex $::env(CORNERS) 0]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc pin_of {iterm} {
    return [lindex [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0]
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

# ps: the mean arrival of the rising clock at instance pins
proc mean_arrival {iterms corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach iterm $iterms {
        set times [::clock_arrival::at_vertex [lindex [[pin_of $iterm] vertices] 0] rise 1]
        set sum [expr {$sum + [dict get $times [lindex [dict keys $times] 0] $corner] * 1e12}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# {instance {master location orientation nets}} of every instance, to find what the repairs changed
proc snapshot {block} {
    set state {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

# Names of the nets that an instance added, removed or changed between two snapshots touches, before or after
proc changed_nets {before after} {
    set nets {}
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        foreach net [lindex $state 3] {
            dict set nets $net 1
        }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 3] {
                dict set nets $net 1
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            foreach net [lindex $state 3] {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

# Reads the extracted parasitics again for every net but the changed ones, which keep the estimate made last
proc read_kept_parasitics {changed_names} {
    global build source
    set changed {}
    foreach net $changed_names {
        dict set changed [string map {\\ {}} $net] 1
    }
    set input [open $build/$source.spef]
    set output [open $build/${source}_kept.spef w]
    set names {}
    set skip_net 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names *$index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
            set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
            set skip_net [dict exists $changed $name]
        }
        if {!$skip_net} {
            puts $output $line
        }
        if {$skip_net && $line eq "*END"} {
            set skip_net 0
        }
    }
    close $input
    close $output
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $build/${source}_kept.spef
    }
    return [dict size $changed]
}

# Legalizes the placement. Every cell may move, since the whole tile is routed again: with the routed tile's cells
# locked, new cells found sites up to 37 um from where repair had timed them.
proc legalize {block before} {
    join_fences
    # A new buffer that finds no free site within reach is taken out again
    utl::teeStringBegin
    set failed [catch {detailed_placement} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        set removed {}
        foreach {match name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $text] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [dict exists $before $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend removed $name
        }
        if {![llength $removed]} {
            error "eco: detailed placement failed ($message) on no new buffer"
        }
        puts "eco: no site for [join $removed {, }], taken out again"
        remove_buffers {*}$removed
        detailed_placement
    }
}

# Registers that a port reaches, or that reach a port, through logic alone
proc port_registers {block skip} {
    set found {}
    set seen {}
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $skip || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
        lappend queue [list [$bterm getIoType] [$bterm getNet]]
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item direction net
        if {[dict exists $seen $direction [$net getName]]} continue
        dict set seen $direction [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
                if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend queue [list $direction [$other getNet]]
                }
            }
        }
    }
    return $found
}

# BEFORE
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
set before [snapshot $block]

# Clock pins whose slew the extracted wires make too slow. Macro clock pins keep their branch, whose arrival was set
# against the registers'.
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$eco_clock_edits && ![[[$iterm getInst] getMaster] isBlock] && [get_property $pin slew_max] > $clock_slew_target} {
        lappend slow_pins $iterm
    }
}

# PORT REGISTER SKEW
# A port register far behind the mean clock arrival takes a buffer of its own from a tap higher on its clock path
set skip [list $scan_enable_port]
foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
        lappend skip [get_full_name $clock_source]
    }
}
set port_names [port_registers $block $skip]
set late {}
dict for {clock pins} [::clock_arrival::latencies] {
    set mean [mean_clock_arrival $clock $slow]
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {![dict exists $port_names [[$iterm getInst] getName]]} continue
        set arrival [expr {[dict get $corners $slow] * 1e12}]
        if {$eco_clock_edits && $arrival - $mean > $port_skew_target} {
            dict lappend late $clock [$iterm getNet] $iterm
        }
    }
    puts [format "eco: %d port registers of %s over %.0f ps behind the mean %.1f ps at %s" \
        [expr {[dict exists $late $clock] ? [llength [dict get $late $clock]] / 2 : 0}] $clock $port_skew_target $mean $slow]
}

# The taps are judged on placement estimates, as when the tree was built: the extracted parasitics know neither the
# new buffer nor the wire that the tap gains
estimate_parasitics -placement
set branch 0
dict for {clock pairs} $late {
    set mean [mean_clock_arrival $clock $slow]
    set groups {}
    foreach {net iterm} $pairs {
        dict lappend groups [$net getName] $iterm
    }
    dict for {name iterms} $groups {
        set taps {}
        set driver [driver_of [$block findNet $name]]
        while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set consumer [input_of [$driver getInst]]
            lappend taps [$consumer getNet]
            set driver [driver_of [$consumer getNet]]
        }
        insert_buffer -buffer_cell $clock_buffer -load_pins [lmap iterm $iterms {pin_of $iterm}] -location [centre $iterms] \
            -buffer_name clkbuf_eco_port_$branch -net_name clknet_eco_port_$branch
        set input [input_of [[driver_of [[lindex $iterms 0] getNet]] getInst]]
        # Taps higher up mostly arrive earlier, though a nearer driver can make up for a level, so the search stops
        # only well ahead of the mean
        set best Inf
        foreach tap $taps {
            $input disconnect
            $input connect $tap
            estimate_parasitics -placement
            set arrival [mean_arrival $iterms $slow]
            if {abs($arrival - $mean) < $best} {
                set best [expr {abs($arrival - $mean)}]
                set chosen $tap
            }
            if {$arrival < $mean - 2 * $port_skew_target} break
        }
        $input disconnect
        $input connect $chosen

        # A leaf buffer left without loads goes
        set old [$block findNet $name]
        set loads 0
        foreach iterm [$old getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {!$loads} {
            set driver [[driver_of $old] getInst]
            puts "eco: [$driver getName] drives nothing now and is removed"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
        estimate_parasitics -placement
        puts [format "eco: %d registers of %s moved to %s, arrival %.1f ps against the mean %.1f ps" [llength $iterms] \
            $name [$chosen getName] [mean_arrival $iterms $slow] $mean]
        incr branch
    }
}

# CLOCK PIN SLEW
# Where a leaf's wire runs long, its far registers get a buffer of their own beside them
set groups {}
foreach iterm $slow_pins {
    dict lappend groups [[$iterm getNet] getName] $iterm
}
set branch 0
dict for {name iterms} $groups {
    insert_buffer -buffer_cell $clock_buffer -load_pins [lmap iterm $iterms {pin_of $iterm}] -location [centre $iterms] \
        -buffer_name clkbuf_eco_slew_$branch -net_name clknet_eco_slew_$branch
    puts "eco: [llength $iterms] clock pins of $name over $clock_slew_target ps get a buffer"
    incr branch
}

# PARASITICS FOR REPAIR
# Nets that the clock edits changed keep their estimates, and every other net takes its extracted parasitics again.
# Repair then estimates each net that it changes, where extracted parasitics of the old net would time the new
# pins as if they had no wire.
set changed [changed_nets $before [snapshot $block]]
estimate_parasitics -placement
read_kept_parasitics $changed
puts "eco: [llength $changed] nets changed by the clock edits keep their estimates"

# REPAIR
set before_repair [snapshot $block]
if {$eco_max_wire_length > 0} {
    repair_design -slew_margin $eco_slew_margin -max_wire_length $eco_max_wire_length
} else {
    repair_design -slew_margin $eco_slew_margin
}

# LONG WIRES
# Repair judges a net by its placement estimate, which can be far shorter than the routed wire: a row_weights net
# ran 85 um on M2 and M3 from its buffer to two PE fences, 383.9 ps of slew at the far pins against 320, and repair
# left it. Each net that repair left and whose extracted slew still exceeds eco_wire_slew takes a buffer halfway to
# its far loads, those beyond half the longest distance from the driver.
set repaired {}
foreach net [changed_nets $before_repair [snapshot $block]] {
    dict set repaired $net 1
}
set long_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $repaired [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || [$net getITermCount] < 2} continue
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
    }
    if {$worst > $eco_wire_slew} {
        lappend long_wires $driver $loads $worst
    }
}
if {[llength $long_wires]} {
    legalize $block $before
}
set index 0
foreach {driver loads worst} $long_wires {
    lassign [centre [list $driver]] driver_x driver_y
    set reach 0.0
    foreach iterm $loads {
        lassign [centre [list $iterm]] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set far {}
    foreach iterm $loads {
        lassign [centre [list $iterm]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach / 2} {
            lappend far $iterm
        }
    }
    lassign [centre $far] far_x far_y
    set net_name [[$driver getNet] getName]
    insert_buffer -buffer_cell $wire_buffer -load_pins [lmap iterm $far {pin_of $iterm}] \
        -location [list [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]] \
        -buffer_name wire_eco_$index -net_name net_wire_eco_$index
    puts [format "eco: %s, %.1f ps at %.0f um, gives %d of %d loads a buffer" $net_name $worst $reach \
        [llength $far] [llength $loads]]
    incr index
}
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $repair_setup_margin

# Hold repair leaves the endpoints that it finds no room for (RSZ-0064): each takes a buffer of its own ahead of it
for {set pass 0} {$pass < $hold_passes} {incr pass} {
    # Endpoints first: a slack query can update timing under the path objects
    set pins [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        get_property $path endpoint
    }]
    set ends {}
    foreach pin $pins {
        if {[get_property $pin slack_max] > $repair_setup_margin} {
            lappend ends $pin
        }
    }
    if {![llength $ends]} break
    # insert_buffer needs the placer's grid, which a legalisation sets up
    legalize $block $before
    foreach pin $ends {
        set iterm [sta::sta_to_db_pin $pin]
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location [centre [list $iterm]] \
            -buffer_name hold_eco_$pass -net_name net_hold_eco_$pass
    }
    puts "eco: [llength $ends] hold endpoints took a buffer each in pass $pass"
}

# LEGALIZATION
legalize $block $before

# A round that changed nothing keeps the routing it read. Otherwise every net loses its wires and the tile is
# routed again whole. Nets routed again among the old wires take the tracks that are left, and detour: PE nets with
# their driver and loads unchanged came back with twice their wire capacitance and 470 ps of slew in place of 180.
set after [snapshot $block]
set changed [changed_nets $before $after]
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [llength $changed] nets changed"
if {![llength $changed] && [dict size $after] == [dict size $before]} {
    free_port_names
    write_db $build/$::env(ECO_TARGET).odb
    exit
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: $rerouted nets to route again"
pin_access

# REPAIR ON GLOBAL ROUTES
# Repair judged each net that it changed by its placement estimate, which sees no detour: a slew buffer that took a
# weight bit's far PEs drove 80 um on its estimate, and 140 ps of wire delay once routed. The changed nets take the
# estimates of their global routes, the others their extracted parasitics, and repair runs once more, as in the
# route stage.
global_route -critical_nets_percentage $eco_critical_nets -resistance_aware \
    -congestion_report_file $build/congestion_eco_check.rpt
estimate_parasitics -global_routing
puts "eco: [read_kept_parasitics $changed] changed nets take their global routes' estimates"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $repair_setup_margin
legalize $block $before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect
check_placement -verbose
set after [snapshot $block]
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added in all"

# ROUTING
# Global routing runs whole, for guides that include the new nets. An incremental run alongside the repairs stops
# them with GRT-0703 once their nets are estimated from placement.
global_route -critical_nets_percentage $eco_critical_nets -resistance_aware \
    -congestion_report_file $build/congestion_eco.rpt

# The router can stop on a pin of an unchanged net without an access point (DRT-1231). That net loses its wires
# too, and the route starts again.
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
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance for $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: [$net getName] loses its wires for $pin, attempt [expr {$attempt + 1}]"
    }
}
check_antennas -report_file $build/eco_antennas.log
free_port_names
write_db $build/$::env(ECO_TARGET).odb
