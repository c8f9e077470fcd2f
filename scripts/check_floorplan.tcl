set level $::env(FLOW_LEVEL_DIR)
set build $::env(LEVEL_BUILD)
set floorplan_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build/floorplan.odb"}]
set placed_file [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build/placed.odb"}]
source $level/settings.tcl

set failures 0
proc judge {ok item message} {
    global failures
    if {$ok} {
        puts "check_floorplan: PASS $item: $message"
    } else {
        puts "check_floorplan: FAIL $item: $message"
        incr failures
    }
}

proc microns {value} {
    return [expr {$value / 1000.0}]
}

proc area_figures {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ni {CORE_SPACER}} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    return [list $cells $macros $core_area [expr {($cells + $macros) / $core_area}]]
}

foreach file [list $floorplan_file $placed_file] {
    if {![file readable $file]} {
        puts "check_floorplan: FAIL, cannot read $file"
        exit 1
    }
}

# OUTLINE AND UTILIZATION
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set die [$floorplan_block getDieArea]
lassign $die_size die_width die_height
judge [expr {abs([microns [$die dx]] - $die_width) < 0.001 && abs([microns [$die dy]] - $die_height) < 0.001 &&
             [$die xMin] == 0 && [$die yMin] == 0}] outline \
    [format "die %.3f x %.3f um, flow setting %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] \
    $die_width $die_height]
lassign [area_figures $floorplan_block] cells macros core_area floorplan_utilization
puts [format "check_floorplan: utilization %.2f%% at the floorplan (cells and taps %.0f um2, macros %.0f um2, core %.0f\
    um2)" [expr {100 * $floorplan_utilization}] $cells $macros $core_area]

read_db $placed_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [area_figures $block] cells macros core_area placed_utilization
puts [format "check_floorplan: placed utilization %.2f%% (cells and taps %.0f um2)" \
    [expr {100 * $placed_utilization}] $cells]

# MACROS
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_top [microns [$core yMax]]
set column_pitch [expr {[microns [$core dx]] / $macro_columns}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp $weight_bank_regexp $name -> column]} {
        set row weight
        set top $core_top
    } elseif {[regexp $activation_bank_regexp $name -> column]} {
        set row activation
        set top [expr {$core_top - [microns [[$inst getMaster] getHeight]] - $macro_row_gap}]
    } else {
        judge 0 macros "$name is neither a weight nor an activation bank"
        continue
    }
    dict set banks $row $column $inst
    judge [expr {[$inst getOrient] eq "R0"}] orientation "$name is [$inst getOrient]"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macros "$name is [$inst getPlacementStatus]"
    judge [expr {abs([microns [$box yMax]] - $top) < 0.001}] macros \
        [format "%s (%s bank %d) has its top at %.3f um, its row at %.3f um" \
        $name $row $column [microns [$box yMax]] $top]
    set column_left [expr {$core_left + $column * $column_pitch}]
    set column_right [expr {$column_left + $column_pitch}]
    set inside [expr {[microns [$box xMin]] >= $column_left + $macro_channel - 0.001 \
        && [microns [$box xMax]] <= $column_right + 0.001}]
    judge $inside \
        channel [format "%s spans %.3f to %.3f um, column %d spans %.3f to %.3f um with a %.1f um channel on the west" \
        $name [microns [$box xMin]] [microns [$box xMax]] $column $column_left $column_right $macro_channel]
}
foreach row {weight activation} {
    judge [expr {[dict exists $banks $row] && [dict size [dict get $banks $row]] == $macro_columns}] macros \
        "[expr {[dict exists $banks $row] ? [dict size [dict get $banks $row]] : 0}] $row banks in a row of\
        $macro_columns"
}

# KEEP-OUTS
set halo [expr {round($macro_halo * 1000)}]
set intruders {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keep $macro_boxes {
        lassign $keep x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders [$inst getName]
        }
    }
}
judge [expr {![llength $intruders]}] keep-outs \
    "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
judge [expr {$unplaced == 0}] placement "$unplaced instances unplaced"

# PINS
set off_edge {}
set off_layer {}
set off_column {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend off_edge "$name (unplaced)"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        if {[$box yMin] != [$die yMin]} {
            lappend off_edge $name
        }
        if {[[$box getTechLayer] getName] ne $pin_layer} {
            lappend off_layer $name
        }
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {[regexp {^(fill|drain)_data\[(\d+)\]$} $name -> kind bit]} {
        set column [expr {$bit / 64}]
        set left [expr {$core_left + $column * $column_pitch}]
        if {$x < $left || $x > $left + $column_pitch} {
            lappend off_column $name
        }
    }
    if {$name eq "clk"} {
        set middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
        judge [expr {abs($x - $middle) < 1.0}] pins [format "clk at %.3f um, the edge's middle at %.3f um" $x $middle]
    }
}
judge [expr {![llength $off_edge]}] pins "[llength $off_edge] signal pins off the south edge [lrange $off_edge 0 4]"
judge [expr {![llength $off_layer]}] pins "[llength $off_layer] signal pins off $pin_layer [lrange $off_layer 0 4]"
judge [expr {![llength $off_column]}] pins \
    "[llength $off_column] data pins outside their bank column [lrange $off_column 0 4]"

# SCAN CHAINS
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    global scan_map
    set named [regexp {^(\w+?)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> base]
    return [expr {$named && $base in [dict values $scan_map]}]
}

# The scan inputs and ports a net reaches, through buffers
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet]]
                }
            }
        } elseif {[[$pin getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
            lappend found [list flop $inst]
        }
    }
    return $found
}

set sequential {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        lappend sequential [$inst getName]
    }
}
judge [expr {![llength $sequential]}] scan \
    "[llength $sequential] flops or latches are no scan flops [lrange $sequential 0 4]"

set chained 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        judge 0 scan "chain $chain has no input"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 1 && ![llength $ports]} {
            set inst [lindex $flops 0 1]
            if {[dict get $scan_flops [$inst getName]]} {
                lappend broken "chain $chain loops at [$inst getName]"
                break
            }
            dict set scan_flops [$inst getName] 1
            incr length
            set last [$inst getName]
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend broken "chain $chain stops at $last"
                break
            }
        } elseif {[llength $ports] == 1 && ![llength $flops] && [lindex $ports 0 1] eq "$scan_out_port\[$chain\]"} {
            break
        } else {
            lappend broken "chain $chain forks or ends after [expr {$last eq {} ? {its input} : $last}] ($loads)"
            break
        }
    }
    foreach pattern $scan_never_last {
        if {$last ne "" && [string match $pattern $last]} {
            lappend broken "chain $chain ends on $last"
        }
    }
    puts "check_floorplan: chain $chain holds $length flops"
    incr chained $length
}
set missing [dict keys [dict filter $scan_flops value 0]]
judge [expr {![llength $broken]}] scan "[llength $broken] chains broken [lrange $broken 0 2]"
judge [expr {![llength $missing] && $chained > 0}] scan \
    "$chained of [dict size $scan_flops] scan flops in $scan_chains chains, missing [lrange $missing 0 4]"

set enable [[$block findBTerm $scan_enable_port] getNet]
set reached {}
set pending [list $enable]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        } elseif {[[$pin getMTerm] getName] eq "SE"} {
            dict set reached [$inst getName] 1
        }
    }
}
set loose 0
foreach name [dict keys $scan_flops] {
    if {![dict exists $reached $name]} {
        incr loose
    }
}
judge [expr {$loose == 0}] scan "$loose scan flops whose SE is not on $scan_enable_port"

# ROUTING LAYERS
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
judge [expr {[$block getMaxRoutingLayer] <= $top_level}] layers \
    "routing up to level [$block getMaxRoutingLayer], $max_routing_layer is level $top_level"
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                dict set high [$net getName] [$layer getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                dict set high [$net getName] [$layer getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                dict set high [$bterm getName] [[$box getTechLayer] getName]
            }
        }
    }
}
judge [expr {![dict size $high]}] layers "[dict size $high] nets or pins above $max_routing_layer [lrange $high 0 5]"

if {$failures} {
    puts "check_floorplan: FAIL, $failures items"
    exit 1
}
puts "check_floorplan: PASS"
