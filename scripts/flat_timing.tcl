set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set liberty_files $::env(FLAT_LIBERTY)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
# reference: the top alone on the tile's timing view, which writes the registers that its port budgets count from;
# flat: both netlists, with the port budgets counted from those registers
set stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "flat"}]
set label "flat_timing: $mode $corner:"
set start [clock seconds]

source [file join [file dirname [info script]] check_common.tcl]

proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}


if {$mode ni {func shift} || $corner ni {slow fast} || $stage ni {reference flat}} {
    stop "no mode $mode, corner $corner or stage $stage"
}
if {[llength $liberty_files] == 0} {
    stop "no Liberty file given"
}
foreach file [concat $liberty_files [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc]] {
    if {![file readable $file] || [file size $file] == 0} {
        stop "cannot read $file"
    }
}
file mkdir $out

# LIBRARIES
# The kit's Liberty has timing groups on some output pins, which the reader drops with warning 1212
suppress_msg 1212
set unparsed [read_logged liberty {
    foreach file $liberty_files {
        read_liberty $file
    }
}]

# PORT REFERENCE
# The top's sign-off reads the tile as its timing view, so the mean clock arrival there is the top's own registers'.
# With the tiles' netlists loaded, the mean would take in their registers too, which sit ahead of the top's: the
# budgets would count from another register (a tile register 59.3 ps ahead of the top's in the fourth clean build).
if {$stage eq "reference"} {
    set tile_liberty $::env(FLAT_TILE_LIBERTY)
    if {![file readable $tile_liberty] || [file size $tile_liberty] == 0} {
        stop "cannot read $tile_liberty"
    }
    lappend unparsed {*}[read_logged reference {
        read_liberty $tile_liberty
        read_verilog $top_netlist
        link_design cta
        read_spef $top_spef
        set ::clock_tree_built 1
        set ::env(SIGNOFF_MODE) $mode
        source $sdc
        set_propagated_clock [all_clocks]
    }]
    foreach line $unparsed {
        puts "$label reference: $line"
    }
    judge [expr {[llength $unparsed] == 0}] reference_inputs "[llength $unparsed] warnings or errors in reading the\
        top alone on $tile_liberty"
    set reference {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock
        dict set reference $clock [get_full_name $::clock_arrival::chosen($key)]
    }
    foreach clock {clk hclk} {
        if {![dict exists $reference $clock]} {
            stop "the top alone chose no reference register for $clock"
        }
        puts "$label reference: $clock budgets count from [dict get $reference $clock]"
    }
    set file [open $out/reference.tcl w]
    puts $file "# Written by scripts/flat_timing.tcl (stage reference) from $top_netlist and $tile_liberty"
    puts $file [list set ::port_reference_pins $reference]
    close $file
    if {$failures} {
        puts "$label FAIL, $failures items"
        exit 1
    }
    puts "$label reference PASS"
    exit 0
}

# NETLISTS
lappend unparsed {*}[read_logged netlist {
    read_verilog $top_netlist
    read_verilog $tile_netlist
    link_design cta
}]
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cta_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
    stop "[llength $tiles] cta_tile instances in $top_netlist, 8 expected"
}
puts "$label [llength [get_cells -hierarchical *]] instances, tiles [join $tiles {, }]"

# PARASITICS
set spef_lines [read_logged parasitics {
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}]

# A tile output that the top leaves open has no net outside the tile, so the reader cannot find its port on the
# net. Only those lines are set aside, and each is listed.
set open_outputs {}
foreach line $spef_lines {
    if {[regexp {^Warning 1655: .* (\S+) not connected to net (\S+)\.$} $line -> port net]
        && [llength [set pins [get_pins -quiet $net]]] == 1
        && [get_property $pins direction] eq "output"
        && [$pins net] eq "NULL"} {
        lappend open_outputs $net
    } else {
        lappend unparsed $line
    }
}
set open_outputs [lsort -unique -dictionary $open_outputs]
if {[llength $open_outputs]} {
    puts "$label tile outputs left open by the top, port node not annotated: [join $open_outputs {, }]"
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {![file readable $out/reference.tcl]} {
    stop "no $out/reference.tcl: the reference stage has not run"
}
source $out/reference.tcl
dict for {clock pin} $::port_reference_pins {
    puts "$label port budgets of $clock count from $pin, as for the top alone"
}
lappend unparsed {*}[read_logged constraints {
    source $sdc
    set_propagated_clock [all_clocks]
}]

foreach line $unparsed {
    puts "$label $line"
}
judge [expr {[llength $unparsed] == 0}] inputs "[llength $unparsed] warnings or errors in reading libraries,\
    netlists, parasitics and constraints"
puts "$label read in [expr {[clock seconds] - $start}] s"

# ANNOTATION
# A driver without a load needs no parasitics: dummy clock loads, unread inputs and tile outputs left open

sta::redirect_file_begin $out/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set file [open $out/annotation.rpt]
set section ""
set unloaded 0
set missing {}
set partial {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
        if {[loaded $driver]} {
            lappend missing $driver
        } else {
            incr unloaded
        }
    } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
        lappend partial $driver
    }
}
close $file
if {$section eq ""} {
    stop "no annotation count in $out/annotation.rpt"
}
foreach driver [lrange [concat $missing $partial] 0 19] {
    puts "$label not annotated: $driver"
}
judge [expr {[llength $missing] == 0 && [llength $partial] == 0}] annotation "[llength $missing] loaded drivers\
    not annotated and [llength $partial] in part ($unloaded without a load set aside), in $out/annotation.rpt"

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "%s FIGURE setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    $label $setup_wns $setup_tns $hold_wns $hold_tns]
judge [expr {$setup_wns >= 0}] setup [format "worst slack %.1f ps, total negative %.1f ps" $setup_wns $setup_tns]
judge [expr {$hold_wns >= 0}] hold [format "worst slack %.1f ps, total negative %.1f ps" $hold_wns $hold_tns]

foreach side {max min} {
    sta::redirect_file_begin $out/worst_$side.rpt
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout}
    sta::redirect_file_end
}

# TILE BOUNDARY
# Paths through any pin of a tile copy, worst first, one for each endpoint. Every tile port is registered, so such a
# path starts or ends inside a tile, and the worst that touches each copy is shown with its clock skew.
set boundary_pins [get_pins [lmap tile $tiles {string cat $tile /*}]]
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set ends [find_timing_paths -through $boundary_pins -path_delay $side -group_path_count 5000 \
        -endpoint_path_count 1 -sort_by_slack]
    set shown {}
    foreach end $ends {
        set from [get_full_name [[[$end path] start_path] pin]]
        set to [get_full_name [$end pin]]
        set slack [$end slack]
        foreach tile $tiles {
            if {$tile in $shown || ([string first $tile/ $from] != 0 && [string first $tile/ $to] != 0)} continue
            lappend shown $tile
            puts [format "%s %s %s: slack %s ps, skew %s ps, from %s to %s" $label $check $tile \
                [picoseconds $slack] [picoseconds [$end clk_skew]] $from $to]
        }
    }
    foreach tile $tiles {
        if {$tile ni $shown} {
            puts "$label $check $tile: no constrained path among the [llength $ends] worst through the tiles"
        }
    }
    puts "$label $check: [llength $ends] endpoints behind or ahead of a tile pin"

    sta::redirect_file_begin $out/boundary_$side.rpt
    report_checks -through $boundary_pins -path_delay $side -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout}
    sta::redirect_file_end
}

puts "$label reports in $out, [expr {[clock seconds] - $start}] s"
if {$failures} {
    puts "$label FAIL, $failures items"
    exit 1
}
puts "$label PASS"
