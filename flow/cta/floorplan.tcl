source flow/tcl/load.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

source flow/tcl/scan_swap.tcl

# OUTLINE
# The die follows from the tile's abstract: four columns with their channels, two rows and the strip between them
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set die_width [expr {2 * $edge_margin + $tile_columns * $tile_width + ($tile_columns - 1) * $channel_width}]
set die_height [expr {2 * $edge_margin + 2 * $tile_height + $strip_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $::env(MAKE_TRACKS)

# TILES
# Tiles 0 to 3 form the north row and face south; tiles 4 to 7 are mirrored in the south row and face north.
# Tile t stands in column t mod 4, above or below its column partner.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set south_y [expr {$core_inset + round(($edge_margin - $core_inset) / $row_height) * $row_height}]
set north_y [expr {$south_y + round(($tile_height + $strip_height) / $row_height) * $row_height}]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile} continue
    if {![regexp $tile_regexp [$inst getName] -> index] || $index >= 2 * $tile_columns || [dict exists $placed $index]} {
        error "floorplan: no place for tile [$inst getName]"
    }
    set x [expr {$edge_margin + ($index % $tile_columns) * ($tile_width + $channel_width)}]
    if {$index < $tile_columns} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
    }
    dict set placed $index 1
}
if {[dict size $placed] != 2 * $tile_columns} {
    error "floorplan: found [dict size $placed] tiles, expected [expr {2 * $tile_columns}]"
}

# KEEP-OUTS
# Top logic goes in the strip, port buffers along the south and west edges, and the clock trunk in the south half
# of the middle channel. Every other channel and margin is kept free of cells.
set strip_bottom [expr {$south_y + $tile_height}]
set top_edge [expr {$die_height - $core_inset}]
set right_edge [expr {$die_width - $core_inset}]
set column_left {}
for {set column 0} {$column < $tile_columns} {incr column} {
    lappend column_left [expr {$edge_margin + $column * ($tile_width + $channel_width)}]
}
set keep_outs {}
for {set column 1} {$column < $tile_columns} {incr column} {
    set left [expr {[lindex $column_left [expr {$column - 1}]] + $tile_width}]
    set right [lindex $column_left $column]
    lappend keep_outs [list $left $north_y $right $top_edge]
    if {$column != $tile_columns / 2} {
        lappend keep_outs [list $left $south_y $right $strip_bottom]
    }
}
lappend keep_outs [list $core_inset $north_y [lindex $column_left 0] $top_edge]
lappend keep_outs [list $core_inset $south_y [lindex $column_left 0] $strip_bottom]
lappend keep_outs [list [expr {[lindex $column_left end] + $tile_width}] $core_inset $right_edge $top_edge]
lappend keep_outs [list $core_inset [expr {$north_y + $tile_height}] $right_edge $top_edge]

# ROWS
# A keep-out has no rows, rather than a placement blockage over rows: the detailed placer counts the taps and end
# caps under a blockage as cells outside the rows
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keep_out $keep_outs {
        lassign [lmap value $keep_out {ord::microns_to_dbu $value}] left bottom right top
        if {$top <= [$box yMin] || $bottom >= [$box yMax]} continue
        set remaining {}
        foreach span $spans {
            lassign $span from to
            if {$right <= $from || $left >= $to} {
                lappend remaining $span
                continue
            }
            if {$left > $from} {
                lappend remaining [list $from $left]
            }
            if {$right < $to} {
                lappend remaining [list $right $to]
            }
        }
        set spans $remaining
    }
    if {$spans eq [list [list [$box xMin] [$box xMax]]]} continue

    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set origin [$box xMin]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $spans {
        lassign $span from to
        set first [expr {$origin + (($from - $origin + $site_width - 1) / $site_width) * $site_width}]
        set sites [expr {($to - $first) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block "${name}_[incr piece]" $site $first [$box yMin] $orient HORIZONTAL $sites \
                $site_width
        }
    }
}

# PLACEMENT GUIDES
# Soft blockages keep global placement out of the south margin and the middle channel, so that the logic stays in
# the strip. The detailed placer ignores them, so port and repair buffers, and later the clock trunk, still go there.
set middle_left [expr {[lindex $column_left [expr {$tile_columns / 2 - 1}]] + $tile_width}]
foreach guide [list [list $core_inset $core_inset [expr {[lindex $column_left end] + $tile_width}] $south_y] \
                   [list $middle_left $south_y [lindex $column_left [expr {$tile_columns / 2}]] $strip_bottom]] {
    lassign [lmap value $guide {ord::microns_to_dbu $value}] left bottom right top
    [odb::dbBlockage_create $block $left $bottom $right $top] setSoft
}

# PINS
source $level/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $row_halo -halo_width_y $row_halo

write_db $build/floorplan.odb
