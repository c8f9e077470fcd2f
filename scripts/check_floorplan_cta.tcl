set level $::env(FLOW_LEVEL_DIR)
set build $::env(LEVEL_BUILD)
set placed_file [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build/placed.odb"}]
source $level/settings.tcl
source $level/pin_order.tcl
source flow/tcl/scan_nets.tcl

set failures 0
proc judge {ok item message} {
    global failures
    if {$ok} {
        puts "check_floorplan_cta: PASS $item: $message"
    } else {
        puts "check_floorplan_cta: FAIL $item: $message"
        incr failures
    }
}

proc microns {value} {
    return [expr {$value / 1000.0}]
}

if {![file readable $placed_file]} {
    puts "check_floorplan_cta: FAIL, cannot read $placed_file"
    exit 1
}
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# TILES
# Tiles 0 to 3 stand in the north row in R0 and tiles 4 to 7 in the south row in MX, tile t in column t mod 4
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    if {![regexp $tile_regexp [$inst getName] -> index]} {
        judge 0 orientation "[$inst getName] has no tile index"
        continue
    }
    dict set tiles $index $inst
}
set tile_count [expr {2 * $tile_columns}]
judge [expr {[dict size $tiles] == $tile_count}] orientation "[dict size $tiles] tiles, $tile_count planned"
if {[dict size $tiles] != $tile_count} {
    puts "check_floorplan_cta: FAIL, $failures items"
    exit 1
}

set rows {north {} south {}}
dict for {index inst} $tiles {
    set row [expr {$index < $tile_columns ? "north" : "south"}]
    set orient [expr {$row eq "north" ? "R0" : "MX"}]
    judge [expr {[$inst getOrient] eq $orient}] orientation "[$inst getName] in the $row row is [$inst getOrient]"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] orientation \
        "[$inst getName] is [$inst getPlacementStatus]"
    dict lappend rows $row [list $index [[$inst getBBox] xMin] [$inst getBBox]]
}
foreach row {north south} {
    set order [lsort -integer -index 1 [dict get $rows $row]]
    set columns [lmap entry $order {expr {[lindex $entry 0] % $tile_columns}}]
    judge [expr {$columns eq [lsort -integer $columns] && [llength [lsort -unique $columns]] == $tile_columns}] \
        orientation "$row row from west to east holds the tiles of columns $columns"
    set bottoms [lsort -unique [lmap entry $order {[lindex $entry 2] yMin}]]
    judge [expr {[llength $bottoms] == 1}] orientation "$row row tiles stand at y [lmap y $bottoms {microns $y}] um"
}
set north_bottom [tcl::mathfunc::min {*}[lmap entry [dict get $rows north] {[lindex $entry 2] yMin}]]
set south_top [tcl::mathfunc::max {*}[lmap entry [dict get $rows south] {[lindex $entry 2] yMax}]]
judge [expr {$north_bottom > $south_top}] orientation \
    [format "north row from %.3f um, south row up to %.3f um" [microns $north_bottom] [microns $south_top]]
for {set column 0} {$column < $tile_columns} {incr column} {
    set north [[dict get $tiles $column] getBBox]
    set south [[dict get $tiles [expr {$column + $tile_columns}]] getBBox]
    judge [expr {[$north xMin] == [$south xMin]}] orientation [format "column %d: tiles at x %.3f and %.3f um" \
        $column [microns [$north xMin]] [microns [$south xMin]]]
}

# CHANNELS
foreach row {north south} {
    set order [lsort -integer -index 1 [dict get $rows $row]]
    for {set k 1} {$k < [llength $order]} {incr k} {
        set west [lindex $order [expr {$k - 1}] 2]
        set east [lindex $order $k 2]
        set channel [microns [expr {[$east xMin] - [$west xMax]}]]
        judge [expr {$channel >= 0 && $channel <= $max_channel_width}] channels \
            [format "%s row, channel of %.3f um east of tile %d, at most %.1f um" $row $channel \
            [lindex $order [expr {$k - 1}] 0] $max_channel_width]
    }
}

# STRIP
# The strip is the rows between the two tile rows. Its utilization is the standard-cell area whose centre lies
# there, taps included and fill left out, over the area of those rows.
set strip_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
        set strip_rows [expr {$strip_rows + [$box dx] * double([$box dy]) / 1e6}]
    }
}
set strip_cells 0.0
set outside_cells 0.0
set outside_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > $south_top && $y < $north_bottom} {
        set strip_cells [expr {$strip_cells + $area}]
    } else {
        set outside_cells [expr {$outside_cells + $area}]
        incr outside_count
    }
}
set strip_height [microns [expr {$north_bottom - $south_top}]]
set strip_utilization [expr {$strip_rows > 0 ? $strip_cells / $strip_rows : 1.0}]
judge [expr {$strip_rows > 0 && $strip_utilization <= $max_strip_utilization}] utilization \
    [format "strip %.2f um tall, %.0f um2 of cells in %.0f um2 of rows, %.1f%%, at most %.0f%%" $strip_height \
    $strip_cells $strip_rows [expr {100 * $strip_utilization}] [expr {100 * $max_strip_utilization}]]
puts [format "check_floorplan_cta: %d cells with %.0f um2 outside the strip, in the south margin and middle channel" \
    $outside_count $outside_cells]
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
judge [expr {![llength $unplaced]}] utilization "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"

# PINS
proc pin_box {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        return {}
    }
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

set south_order [south_pin_order doc/interface.rst]
set west_order [west_pin_order $block]
set off_edge {}
set unordered {}
set previous ""
foreach name $south_order {
    set box [pin_box $block $name]
    if {$box eq "" || [$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $south_pin_layer} {
        lappend off_edge $name
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$previous ne "" && $x <= [lindex $previous 1]} {
        lappend unordered "[lindex $previous 0] before $name"
    }
    set previous [list $name $x]
    if {$name eq "clk"} {
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        judge [expr {abs([microns [expr {$x - $middle}]]) <= $south_pin_pitch}] pins \
            [format "clk at %.3f um, the south edge's middle at %.3f um" [microns $x] [microns $middle]]
    }
}
judge [expr {![llength $off_edge]}] pins \
    "[llength $off_edge] of [llength $south_order] fill and drain pins off the south edge or $south_pin_layer\
    [lrange $off_edge 0 4]"
judge [expr {![llength $unordered]}] pins \
    "[llength $unordered] south pins out of the interface order [lrange $unordered 0 2]"

set off_edge {}
set unordered {}
set previous ""
foreach name $west_order {
    set box [pin_box $block $name]
    if {$box eq "" || [$box xMin] != [$die xMin] || [[$box getTechLayer] getName] ne $west_pin_layer} {
        lappend off_edge $name
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$previous ne "" && $y >= [lindex $previous 1]} {
        lappend unordered "[lindex $previous 0] before $name"
    }
    set previous [list $name $y]
}
judge [expr {![llength $off_edge]}] pins \
    "[llength $off_edge] of [llength $west_order] AHB-Lite, reset and test pins off the west edge or\
    $west_pin_layer [lrange $off_edge 0 4]"
judge [expr {![llength $unordered]}] pins "[llength $unordered] west pins out of order [lrange $unordered 0 2]"

set stray {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $south_order && [$bterm getName] ni $west_order} {
        lappend stray [$bterm getName]
    }
}
judge [expr {![llength $stray]}] pins "[llength $stray] signal pins in neither edge's order [lrange $stray 0 4]"

# SCAN CHAINS
# A chain runs from its scan_in pin through scan flops and tiles to its scan_out pin. A tile is entered at its
# scan_in[c] and left at its scan_out[c], whose inside the tile's own check follows.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    global scan_map
    set named [regexp {^(\w+?)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> base]
    return [expr {$named && $base in [dict values $scan_map]}]
}

proc scan_loads {net} {
    global scan_in_port scan_out_port
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*" [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set name [[$pin getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[regexp "^$scan_in_port\\\[(\\d+)\\\]$" $name -> bit]} {
                lappend found [list tile $inst $bit]
            }
        } elseif {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet]]
                }
            }
        } elseif {$name eq "SI" && [is_scan_flop $inst]} {
            lappend found [list flop $inst]
        }
    }
    return $found
}

proc is_first_stage {inst} {
    global scan_never_last
    foreach pattern $scan_never_last {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set scan_flops {}
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        set exempt 0
        foreach pattern $scan_exempt {
            if {[string match $pattern [$inst getName]]} {
                set exempt 1
            }
        }
        if {!$exempt} {
            lappend unscanned [$inst getName]
        }
    }
}
judge [expr {![llength $unscanned]}] scan \
    "[llength $unscanned] flops or latches are no scan flops and not exempt [lrange $unscanned 0 4]"

set broken {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {$chain < $scan_core_chains ? $scan_core_clock : $scan_fabric_clock}]
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "chain $chain has no input"
        continue
    }
    set net [$port getNet]
    set flops {}
    set tiles_passed {}
    set complete 0
    while 1 {
        set loads [scan_loads $net]
        set next [lsearch -all -inline -index 0 $loads flop]
        set tile [lsearch -all -inline -index 0 $loads tile]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $loads] != 1} {
            lappend broken "chain $chain forks or stops after [llength $flops] flops and [llength $tiles_passed]\
                tiles ($loads)"
            break
        }
        if {[llength $ports]} {
            if {[lindex $ports 0 1] ne "$scan_out_port\[$chain\]"} {
                lappend broken "chain $chain ends at [lindex $ports 0 1]"
            }
            set complete 1
            break
        }
        if {[llength $tile]} {
            lassign [lindex $tile 0] kind inst bit
            if {$bit != $chain} {
                lappend broken "chain $chain enters [$inst getName] at $scan_in_port\[$bit\]"
                break
            }
            lappend tiles_passed [$inst getName]
            set net [[$inst findITerm "$scan_out_port\[$chain\]"] getNet]
        } else {
            set inst [lindex $next 0 1]
            if {[dict get $scan_flops [$inst getName]]} {
                lappend broken "chain $chain loops at [$inst getName]"
                break
            }
            dict set scan_flops [$inst getName] 1
            set root [clock_root [$inst findITerm CLK]]
            if {$root ne $clock} {
                lappend broken "chain $chain of $clock holds [$inst getName] on '$root'"
            }
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            lappend broken "chain $chain stops after [llength $flops] flops and [llength $tiles_passed] tiles"
            break
        }
    }
    set expected [expr {$chain < $scan_core_chains ? $tile_count : 0}]
    if {[llength $tiles_passed] != $expected || [llength [lsort -unique $tiles_passed]] != $expected} {
        lappend broken "chain $chain passes [llength $tiles_passed] tiles, expected $expected"
    }
    if {[llength $flops] && [is_first_stage [lindex $flops 0]]} {
        lappend broken "chain $chain begins on [[lindex $flops 0] getName]"
    }
    if {$complete && [llength $flops] && [is_first_stage [lindex $flops end]]} {
        lappend broken "chain $chain ends on [[lindex $flops end] getName]"
    }
    puts "check_floorplan_cta: chain $chain on $clock holds [llength $tiles_passed] tiles and [llength $flops]\
        strip flops"
    incr chained [llength $flops]
}
set missing [dict keys [dict filter $scan_flops value 0]]
judge [expr {![llength $broken]}] scan "[llength $broken] faults in $scan_chains chains [lrange $broken 0 2]"
judge [expr {![llength $missing] && $chained > 0}] scan \
    "$chained of [dict size $scan_flops] strip scan flops on a chain, missing [lrange $missing 0 4]"

# Scan enable reaches every scan flop's SE and every clock gate's test enable, through buffers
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
set loose {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        if {![dict exists $reached [$inst getName]]} {
            lappend loose [$inst getName]
        }
    }
}
judge [expr {![llength $loose]}] scan \
    "[llength $loose] scan flops or clock gates whose SE is not on $scan_enable_port [lrange $loose 0 4]"

# ROUTING LAYERS
# Supply straps go up to M9, signals only up to the level's top routing layer
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
judge [expr {[$block getMaxRoutingLayer] <= $top_level}] layers \
    "routing up to level [$block getMaxRoutingLayer], $max_routing_layer is level $top_level"
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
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
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                dict set high [$bterm getName] [[$box getTechLayer] getName]
            }
        }
    }
}
judge [expr {![dict size $high]}] layers \
    "[dict size $high] signal nets or pins above $max_routing_layer [lrange $high 0 5]"

if {$failures} {
    puts "check_floorplan_cta: FAIL, $failures items"
    exit 1
}
puts "check_floorplan_cta: PASS"
