set tile_master cta_tile
set nets {VDD VSS}

proc fail {message} {
    puts "sources: FAIL $message"
    exit 1
}

foreach name {TOP_DB TILE_DB SOURCES} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach file [list $::env(TOP_DB) $::env(TILE_DB)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Top point into the tile's frame, the inverse of the instance transform
proc to_tile {orient offset x y} {
    set dx [expr {$x - [lindex $offset 0]}]
    set dy [expr {$y - [lindex $offset 1]}]
    switch $orient {
        R0 { return [list $dx $dy] }
        R90 { return [list $dy [expr {-$dx}]] }
        R180 { return [list [expr {-$dx}] [expr {-$dy}]] }
        R270 { return [list [expr {-$dy}] $dx] }
        MX { return [list $dx [expr {-$dy}]] }
        MY { return [list [expr {-$dx}] $dy] }
        MXR90 { return [list $dy $dx] }
        MYR90 { return [list [expr {-$dy}] [expr {-$dx}]] }
    }
    fail "unknown orientation $orient"
}

proc box_to_tile {orient offset box} {
    lassign $box left bottom right top
    lassign [to_tile $orient $offset $left $bottom] x1 y1
    lassign [to_tile $orient $offset $right $top] x2 y2
    return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

proc overlap {first second} {
    lassign $first left1 bottom1 right1 top1
    lassign $second left2 bottom2 right2 top2
    set left [expr {max($left1, $left2)}]
    set bottom [expr {max($bottom1, $bottom2)}]
    set right [expr {min($right1, $right2)}]
    set top [expr {min($top1, $top2)}]
    if {$left >= $right || $bottom >= $top} {
        return {}
    }
    return [list $left $bottom $right $top]
}

# Boxes of a net's special wires on one layer, or the boxes of its vias between two layers
proc supply_boxes {block net layer {upper ""}} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {$upper eq ""} {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            } else {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne $layer || [[$via getTopLayer] getName] ne $upper} continue
            }
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# TILE STRAPS
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(TILE_DB)
set tile_block [[$tile_db getChip] getBlock]
set tile_units [$tile_block getDbUnitsPerMicron]
set tile_die [$tile_block getDieArea]
set tile_box [list [$tile_die xMin] [$tile_die yMin] [$tile_die xMax] [$tile_die yMax]]
foreach net_name $nets {
    set net [$tile_block findNet $net_name]
    if {$net eq "NULL"} {
        fail "$::env(TILE_DB) has no net $net_name"
    }
    set straps($net_name) [supply_boxes $tile_block $net M5]
    if {[llength $straps($net_name)] == 0} {
        fail "$::env(TILE_DB) has no M5 straps on $net_name"
    }
}

# TOP STRAPS
read_db $::env(TOP_DB)
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != $tile_units} {
    fail "$::env(TOP_DB) has [$block getDbUnitsPerMicron] units per um, the tile $tile_units"
}
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles [$inst getName]
    }
}
set tiles [lsort $tiles]
if {[llength $tiles] == 0} {
    fail "$::env(TOP_DB) has no instance of $tile_master"
}
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "$::env(TOP_DB) has no net $net_name"
    }
    set top_straps($net_name) [supply_boxes $block $net M6]
    set top_vias($net_name) [supply_boxes $block $net M5 M6]
    if {[llength $top_straps($net_name)] == 0} {
        fail "$::env(TOP_DB) has no M6 straps on $net_name"
    }
}

# CROSSINGS
# One point at the centre of each overlap of a top M6 strap, clipped to the copy, with a tile M5 strap of its net
set scale [expr {2.0 * $tile_units}]
foreach name $tiles {
    set inst [$block findInst $name]
    set transform [$inst getTransform]
    set orient [$transform getOrient]
    set offset [$transform getOffset]
    set bounds [$inst getBBox]
    set outline [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {[box_to_tile $orient $offset $outline] ne $tile_box} {
        fail "$name ($orient) maps to [box_to_tile $orient $offset $outline], not onto the tile's die $tile_box"
    }
    foreach net_name $nets {
        set points {}
        set landed 0
        set vias [lmap via $top_vias($net_name) {
            if {[overlap $via $outline] eq ""} continue
            box_to_tile $orient $offset $via
        }]
        foreach top_strap $top_straps($net_name) {
            set clipped [overlap $top_strap $outline]
            if {$clipped eq ""} continue
            set clipped [box_to_tile $orient $offset $clipped]
            set strap_vias [lmap via $vias {
                if {[overlap $via $clipped] eq ""} continue
                set via
            }]
            foreach strap $straps($net_name) {
                set cross [overlap $clipped $strap]
                if {$cross eq ""} continue
                lassign $cross left bottom right top
                lappend points [format {%.3f %.3f} [expr {($left + $right) / $scale}] [expr {($bottom + $top) / $scale}]]
                foreach via $strap_vias {
                    if {[overlap $via $cross] ne ""} {
                        incr landed
                        break
                    }
                }
            }
        }
        set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
        if {[llength $points] == 0} {
            fail "no M6 strap of $net_name crosses an M5 strap of the tile in $name"
        }
        set crossings($name,$net_name) $points
        puts "sources: $name $orient $net_name [llength $points] crossings, $landed with an M5-M6 via in the top"
    }
}

# COPIES
# Copies with the same points form one group, and each net is fed as in its copy with the fewest crossings
foreach net_name $nets {
    set groups {}
    foreach name $tiles {
        dict lappend groups $crossings($name,$net_name) $name
    }
    set group_number 0
    dict for {points names} $groups {
        puts "sources: $net_name group [incr group_number]: [llength $points] crossings in [join $names {, }]"
    }
    set worst($net_name) [lindex $tiles 0]
    foreach name $tiles {
        if {[llength $crossings($name,$net_name)] < [llength $crossings($worst($net_name),$net_name)]} {
            set worst($net_name) $name
        }
    }
    puts "sources: $net_name fed as in $worst($net_name)"
}

# FEED POINTS
set stream [open $::env(SOURCES) w]
puts $stream "# The tile is fed only where the top's M6 straps cross its M5 supply pins. Feed points at the centres of"
puts $stream "# those crossings in the copy with the fewest (VDD $worst(VDD), VSS $worst(VSS)), written by make sources"
puts $stream "# with flow/cta_tile/sources.tcl from the top's power grid"
foreach net_name $nets {
    puts $stream "sources.$net_name = \["
    set points [lmap point $crossings($worst($net_name),$net_name) {format {["M5", %s, %s]} {*}$point}]
    foreach {first second third} $points {
        puts $stream "    [join [lsearch -all -inline -not -exact [list $first $second $third] {}] {, }],"
    }
    puts $stream "\]"
}
close $stream
puts "sources: wrote $::env(SOURCES)"
