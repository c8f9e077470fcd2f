set level $::env(TARGETS_LEVEL)
set database $::env(TARGETS_DB)
set floorplan_database $::env(TARGETS_FLOORPLAN_DB)
set out $::env(TARGETS_OUT)
set kit $::env(KIT)
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set withdrawn_options [expr {[info exists ::env(TARGETS_WITHDRAWN_OPTIONS)] ? $::env(TARGETS_WITHDRAWN_OPTIONS) : ""}]
proc optional {name} {
    return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set netlists [optional TARGETS_NETLISTS]
set sdc [optional TARGETS_SDC]
set spef [optional TARGETS_SPEF]
set skew_max [optional TARGETS_SKEW_MAX_PS]
set insertion_max [optional TARGETS_INSERTION_MAX_PS]

# Limits of the specification
set slvt_share_max 25.0
set channel_max 12.0
set utilization_plan 54.0
set drop_sum_max 2.0

set failures 0
proc judge {ok item message} {
    global failures
    if {$ok} {
        puts "check_targets: PASS $item: $message"
    } else {
        puts "check_targets: FAIL $item: $message"
        incr failures
    }
}

proc microns {value} {
    return [expr {$value / 1000.0}]
}

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} \
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Cells and taps, macros and core in um2, as the floorplan defines utilization
proc area_figures {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    return [list $cells $macros $core_area]
}

foreach file [concat [list $database $floorplan_database] $netlists] {
    if {![file readable $file]} {
        puts "check_targets: FAIL, cannot read $file"
        exit 1
    }
}
file mkdir $out

# UTILIZATION
# Reported only: the floorplan check holds it to the outline
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_database
lassign [area_figures [[$floorplan_db getChip] getBlock]] cells macros core_area
if {$core_area > 0 && $cells > 0} {
    set floorplan_utilization [expr {100.0 * ($cells + $macros) / $core_area}]
    puts [format "check_targets: FIGURE utilization_floorplan_pct %.2f (cells and taps %.0f um2, macros %.0f um2,\
        core %.0f um2, planned %.0f%%)" $floorplan_utilization $cells $macros $core_area $utilization_plan]
} else {
    judge 0 utilization "no cells or no core area in $floorplan_database"
}

# The clock items need both corners' libraries ahead of the database
set corners {slow fast}
if {$sdc ne ""} {
    define_corners {*}$corners
    foreach corner $corners {
        set files [optional TARGETS_LIBERTY_[string toupper $corner]]
        if {[llength $files] == 0} {
            puts "check_targets: FAIL, no Liberty for the $corner corner"
            exit 1
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}
read_db $database
set block [ord::get_db_block]
lassign [area_figures $block] cells macros core_area
if {$core_area > 0 && $cells > 0} {
    puts [format "check_targets: FIGURE utilization_layout_pct %.2f (cells and taps %.0f um2, in %s)" \
        [expr {100.0 * ($cells + $macros) / $core_area}] $cells [file tail $database]]
} else {
    judge 0 utilization "no cells or no core area in $database"
}

# THRESHOLD VOLTAGES
set counted 0
set slvt 0
set slvt_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr counted
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_SL$} [$master getName]]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
}
if {$counted == 0} {
    judge 0 slvt "no standard cells in $database"
} else {
    set share [expr {100.0 * $slvt / $counted}]
    puts [format "check_targets: FIGURE slvt_share_pct %.2f (%d of %d cells, %.2f%% of their area)" \
        $share $slvt $counted [expr {100.0 * $slvt_area / $cell_area}]]
    judge [expr {$share <= $slvt_share_max}] slvt \
        [format "%.2f%% of cells are SLVT, at most %.0f%%" $share $slvt_share_max]
}

# WITHDRAWN SHAPES
# The database's own netlist is written here, so the two cannot differ. The flow's netlists are judged beside it.
set netlist $out/netlist.v
write_verilog $netlist
foreach file [concat [list $netlist] $netlists] {
    set command [list $python scripts/check_withdrawn.py --kit $kit {*}$withdrawn_options $file]
    if {[catch {exec {*}$command 2>@1} report]} {
        puts $report
        judge 0 withdrawn "check_withdrawn failed on $file"
    } else {
        puts $report
        judge [string match "*check_withdrawn: PASS*" $report] withdrawn "check_withdrawn on $file"
    }
}

# CHANNELS
if {$level eq "cta"} {
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cta_tile"} {
            set box [$inst getBBox]
            lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $tiles] < 2} {
        judge 0 channels "[llength $tiles] cta_tile instances in $database"
    } else {
        set widths {}
        foreach row [lsort -unique [lmap tile $tiles {lindex $tile 2}]] {
            set members [lsort -integer -index 1 [lsearch -all -inline -index 2 $tiles $row]]
            for {set i 1} {$i < [llength $members]} {incr i} {
                lassign [lindex $members [expr {$i - 1}]] west_name - - west_right
                lassign [lindex $members $i] east_name east_left
                set width [microns [expr {$east_left - $west_right}]]
                lappend widths $width
                judge [expr {$width > 0 && $width <= $channel_max}] channels \
                    [format "%.3f um between %s and %s, at most %.0f um" $width $west_name $east_name $channel_max]
            }
        }
        if {[llength $widths] == 0} {
            judge 0 channels "no two tiles share a row"
        } else {
            puts [format "check_targets: FIGURE channel_max_um %.3f" [tcl::mathfunc::max {*}$widths]]
        }
    }
} else {
    puts "check_targets: channels: not judged, $level holds no tiles"
}

# PORT REGISTERS
# Registers behind the data inputs and ahead of the outputs, with their clock's latency from its port at each
# corner, late and rising as sign-off takes it. Only a routed database with its parasitics has a tree to judge.
proc clock_latencies {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
            dict set found $clock $corner [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        }
    }
    $paths finish
    return $found
}

if {$sdc ne ""} {
    foreach file [list $sdc $spef] {
        if {![file readable $file]} {
            judge 0 clocks "cannot read $file"
        }
    }
}
if {$sdc ne "" && [file readable $sdc] && [file readable $spef]} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    source $sdc
    set_propagated_clock [all_clocks]
    worst_slack -max

    # Scan ports are left out: a chain's first and last flops stand anywhere in the block, and they shift at 10 ns
    set scan_ports [get_ports -quiet scan_*]
    set inputs [lmap port [all_inputs -no_clocks] {expr {$port in $scan_ports ? [continue] : $port}}]
    set outputs [lmap port [all_outputs] {expr {$port in $scan_ports ? [continue] : $port}}]
    set cells [get_cells -quiet [concat \
        [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
        [get_fanin -to $outputs -startpoints_only -only_cells -flat]]]
    set latencies {}
    set registers {}
    foreach cell $cells {
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {$master ne "NULL" && [$master isBlock]} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
            dict for {clock by_corner} [clock_latencies $pin] {
                dict for {corner latency} $by_corner {
                    dict lappend latencies [list $clock $corner] $latency
                    dict lappend registers [list $clock $corner] [get_full_name $cell]
                }
            }
        }
    }
    if {[dict size $latencies] == 0} {
        judge 0 clocks "no port register with a propagated clock"
    }
    dict for {key values} $latencies {
        lassign $key clock corner
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set names [dict get $registers $key]
        puts [format "check_targets: FIGURE port_registers %s %s: %d registers, insertion %.1f to %.1f ps,\
            mean %.1f ps, skew %.1f ps" $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
        puts "check_targets: earliest [lindex $names [lsearch -exact -real $values $low]],\
            latest [lindex $names [lsearch -exact -real $values $high]]"
        if {![dict exists $insertion_max $clock] || ![dict exists $skew_max $clock]} {
            judge 0 clocks "$clock $corner: no limit given for insertion delay or skew at the port registers"
            continue
        }
        judge [expr {$high <= [dict get $insertion_max $clock]}] insertion [format \
            "%s %s: %.1f ps at the port registers, at most %s ps" $clock $corner $high [dict get $insertion_max $clock]]
        judge [expr {$high - $low <= [dict get $skew_max $clock]}] skew [format \
            "%s %s: %.1f ps across the port registers, at most %s ps" $clock $corner [expr {$high - $low}] \
            [dict get $skew_max $clock]]
    }
}

# STATIC DROP OF BOTH LEVELS
# The tile's and the top's drops add on each rail, so their sum is held to the specification's limit. Each level's
# figure is the item of the ir check in that level's sign-off report.json, tile first.
set drop_reports [optional TARGETS_DROP_REPORTS]
set drop_reader {
import json, sys
report = json.load(open(sys.argv[1]))
print(report["name"])
for item in report["checks"]["ir"]["items"]:
    print(item["name"] + "\t" + item["text"])
}
if {[info exists ::env(TARGETS_DROP_REPORTS)] || ($level eq "cta" && $sdc ne "")} {
    set drop_levels {cta_tile cta}
    set drops {}
    if {[llength $drop_reports] != [llength $drop_levels]} {
        judge 0 drop "[llength $drop_reports] sign-off reports given, expected the tile's and the top's"
        set drop_reports {}
    }
    foreach expected $drop_levels report $drop_reports {
        if {$report eq ""} continue
        if {![file readable $report]} {
            judge 0 drop "cannot read $report"
            continue
        }
        if {[catch {exec $python -c $drop_reader $report 2>@1} lines]} {
            regsub {\s*child process exited abnormally$} $lines {} lines
            judge 0 drop "no ir items in $report: [lindex [split $lines \n] end]"
            continue
        }
        set lines [split $lines \n]
        set name [lindex $lines 0]
        if {$name ne $expected} {
            judge 0 drop "$report is the report of $name, expected $expected"
            continue
        }
        foreach line [lrange $lines 1 end] {
            if {[regexp {^drop/(\S+)\t([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV} $line -> rail percent millivolts]} {
                dict set drops $rail $name [list $percent $millivolts]
            } else {
                judge 0 drop "unparsed ir item in $report: $line"
            }
        }
    }
    foreach rail {VDD VSS} {
        set figures [expr {[dict exists $drops $rail] ? [dict get $drops $rail] : {}}]
        set missing [lmap name $drop_levels {expr {[dict exists $figures $name] ? [continue] : $name}}]
        if {[llength $missing]} {
            judge 0 drop "$rail: no drop of [join $missing { and }] in its sign-off report"
            continue
        }
        set percent 0.0
        set millivolts 0.0
        set parts {}
        dict for {name figure} $figures {
            lassign $figure level_percent level_millivolts
            set percent [expr {$percent + $level_percent}]
            set millivolts [expr {$millivolts + $level_millivolts}]
            lappend parts [format "%s %.3f%% (%.2f mV)" $name $level_percent $level_millivolts]
        }
        puts [format "check_targets: FIGURE drop_sum_pct %s %.3f (%.2f mV)" $rail $percent $millivolts]
        judge [expr {$percent <= $drop_sum_max}] drop [format "%s: %.3f%% over both levels, %s, at most %.1f%%" \
            $rail $percent [join $parts {, }] $drop_sum_max]
    }
} else {
    puts "check_targets: drop: not judged, no sign-off reports given for $level"
}

if {$failures} {
    puts "check_targets: FAIL, $failures items"
    exit 1
}
puts "check_targets: PASS"
