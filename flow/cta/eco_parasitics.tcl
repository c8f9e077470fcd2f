# Parasitics for the top's ECO repair: the extracted routed top, with estimates for the long nets that the ECO
# routes again on the upper layers. Used by eco.tcl, and by tests/cases/eco_parasitics_case.tcl on the placed tile.

# Lines of a SPEF file, with the nets whose names are in the dict names kept (keep 1) or dropped (keep 0)
proc filter_spef {from to names keep} {
    set input [open $from]
    set output [open $to w]
    set map {}
    set in_net 0
    set take 1
    while {[gets $input line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set map *$index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
            set name [expr {[dict exists $map $key] ? [dict get $map $key] : [string map {\\ {}} $key]}]
            set in_net 1
            set take [expr {[dict exists $names $name] == $keep}]
        }
        if {!$in_net || $take} {
            puts $output $line
        }
        if {$in_net && $line eq "*END"} {
            set in_net 0
            set take 1
        }
    }
    close $input
    close $output
}

# Units of a SPEF file's header, as {capacitance resistance} in F and ohm
proc spef_units {file} {
    set scale {F 1 PF 1e-12 FF 1e-15 NF 1e-9 OHM 1 KOHM 1e3}
    set input [open $file]
    set units {}
    while {[gets $input line] >= 0 && ![string match {\*D_NET *} $line]} {
        if {[regexp {^\*([CR])_UNIT (\S+) (\S+)} $line -> kind value unit]} {
            dict set units $kind [expr {$value * [dict get $scale [string toupper $unit]]}]
        }
    }
    close $input
    if {![dict exists $units C] || ![dict exists $units R]} {
        error "eco: no capacitance or resistance unit in $file"
    }
    return [list [dict get $units C] [dict get $units R]]
}

# Appends the nets of a SPEF file whose names are in the dict names to another SPEF file, in the other's units. The
# source names each net in full, without a name map.
proc append_nets {from to names} {
    lassign [spef_units $from] from_c from_r
    lassign [spef_units $to] to_c to_r
    set c_factor [expr {$from_c / $to_c}]
    set r_factor [expr {$from_r / $to_r}]
    set input [open $from]
    set output [open $to a]
    set take 0
    set section {}
    set appended 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
            set take [dict exists $names [string map {\\ {}} $name]]
            if {$take} {
                puts $output "*D_NET $name [expr {$total * $c_factor}]"
                incr appended
            }
            continue
        }
        if {!$take} continue
        if {[regexp {^\*(CAP|RES|CONN|END)} $line -> section] || $line eq ""} {
            puts $output $line
        } elseif {$section eq "CAP" && [regexp {^(\S+\s+\S+\s+)(\S+)\s*$} $line -> fields value]} {
            # Fields are matched, not split as a list, since names keep their backslashes
            puts $output "$fields[expr {$value * $c_factor}]"
        } elseif {$section eq "RES" && [regexp {^(\S+\s+\S+\s+\S+\s+)(\S+)\s*$} $line -> fields value]} {
            puts $output "$fields[expr {$value * $r_factor}]"
        } elseif {$section eq "CONN"} {
            puts $output $line
        } else {
            error "eco: unexpected line in $from: $line"
        }
        if {$line eq "*END"} {
            set take 0
        }
    }
    close $input
    close $output
    return $appended
}

# Fails on a net of names that has no wire at the corner after file was read: a net that the reader did not find
proc check_wires {corner names file} {
    foreach name $names {
        utl::redirectStringBegin
        report_net -corner $corner -digits 5 $name
        set report [utl::redirectStringEnd]
        if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire] || $wire <= 0} {
            error "eco: long net $name has no wire at $corner after $file"
        }
    }
}

# At each corner, the extracted parasitics of all but the long nets, and for the long nets estimates at the RC of
# the layers they will be routed on, in one file. A second read_spef would not add to the first: it replaces every
# net's parasitics at the corner, and a net missing from the file it reads has no wire at all (a query on a placed
# tile: after estimates, a read_spef of all nets but two left those two at 0 fF of wire). Before, the long nets were
# timed without wires for that reason.
#
# Repair estimates again each net that it changes, a resized driver's among them, at the wire RC set when it runs
# (the same query: after resizing, the drivers' nets held the placement estimate at that RC, not the parasitics
# read from a file). That RC is the platform's, since the changed nets are routed on every layer. With the upper
# layers' RC there, as before, a resized driver's extracted M2 and M3 wire was estimated at a third of its
# resistance.
proc read_parasitics {long} {
    global build long_net_layers
    set names {}
    foreach name $long {
        dict set names [string map {\\ {}} $name] 1
    }
    # With several corners the estimates go to one file for each, named after the corner. The second estimate, at
    # the platform's RC, makes placement the source of repair's estimates; read_spef then replaces its figures.
    set_wire_rc -signal -layers $long_net_layers
    estimate_parasitics -placement -spef_file $build/eco_upper.spef
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    filter_spef $build/routed.spef $build/eco_kept.spef $names 0
    foreach corner $::env(CORNERS) {
        file copy -force $build/eco_kept.spef $build/eco_$corner.spef
        set appended [append_nets $build/eco_upper_$corner.spef $build/eco_$corner.spef $names]
        if {$appended != [dict size $names]} {
            error "eco: $appended of [dict size $names] long nets found in $build/eco_upper_$corner.spef"
        }
        read_spef -corner $corner $build/eco_$corner.spef
        check_wires $corner $long $build/eco_$corner.spef
    }
    puts "eco: [dict size $names] long nets take estimates on [join $long_net_layers { and }], every other net its\
        extracted parasitics"
}
