source flow/tcl/load.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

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

# ROWS
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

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
for {set column 1} {$column < $tile_columns} {incr column} {
    set left [expr {[lindex $column_left [expr {$column - 1}]] + $tile_width}]
    set right [lindex $column_left $column]
    create_blockage -region [list $left $north_y $right $top_edge]
    if {$column != $tile_columns / 2} {
        create_blockage -region [list $left $south_y $right $strip_bottom]
    }
}
create_blockage -region [list $core_inset $north_y [lindex $column_left 0] $top_edge]
create_blockage -region [list $core_inset $south_y [lindex $column_left 0] $strip_bottom]
create_blockage -region [list [expr {[lindex $column_left end] + $tile_width}] $core_inset $right_edge $top_edge]
create_blockage -region [list $core_inset [expr {$north_y + $tile_height}] $right_edge $top_edge]

# PINS
source $level/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $row_halo -halo_width_y $row_halo

write_db $build/floorplan.odb
