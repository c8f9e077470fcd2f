# PE FENCES
# PE (w, r) is fenced under activation bank w, in band r of the PE array counted from the macros down, so the terms
# run straight down from their lanes and each weight vector spreads along its band. A strip along the south edge
# stays free for the port registers, and gaps between fences take the buffers that serve more than one PE.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set column_pitch [expr {[$core dx] / 1000.0 / $macro_columns}]
set band_top Inf
set activation_banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $activation_bank_regexp [$inst getName] -> column]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin] / 1000.0 - $macro_halo)}]
        dict set activation_banks $column [$inst getBBox]
    }
}
if {$band_top == Inf} {
    error "fences: no activation bank found"
}
set band_bottom [expr {$core_bottom + $pe_port_strip}]
set band_height [expr {($band_top - $band_bottom) / $pe_rows}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]

# dbu on the site grid from the core's corner
proc on_grid {value origin step} {
    return [expr {round((round(($value - $origin) / $step) * $step + $origin) * 1000)}]
}

set groups {}
for {set window 0} {$window < $macro_columns} {incr window} {
    for {set row 0} {$row < $pe_rows} {incr row} {
        set name pe_${window}_$row
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        set left [on_grid [expr {$core_left + $window * $column_pitch + $pe_fence_gap / 2}] $core_left $site_width]
        set right [on_grid [expr {$core_left + ($window + 1) * $column_pitch - $pe_fence_gap / 2}] $core_left $site_width]
        set top [on_grid [expr {$band_top - $row * $band_height - $pe_fence_gap / 2}] $core_bottom $row_height]
        set bottom [on_grid [expr {$band_top - ($row + 1) * $band_height + $pe_fence_gap / 2}] $core_bottom $row_height]
        odb::dbBox_create $region $left $bottom $right $top
        dict set groups "$window $row" [odb::dbGroup_create $region $name]
    }
}

set fenced 0
foreach inst [$block getInsts] {
    if {[regexp $pe_regexp [$inst getName] -> window row]} {
        [dict get $groups "$window $row"] addInst $inst
        incr fenced
    }
}
puts [format "fences: %d PE cells in %d fences of %.2f x %.2f um, band %.2f to %.2f um" $fenced [dict size $groups] \
    [expr {$column_pitch - $pe_fence_gap}] [expr {$band_height - $pe_fence_gap}] $band_bottom $band_top]

# COLUMN CONTROL FENCES
# A column's step registers sit beside its banks' pins, where the read enables and addresses they select are due,
# so that the placer does not pull them to the shared queue in the middle of the tile
set fenced 0
dict for {column box} $activation_banks {
    set name control_$column
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set right [on_grid [expr {[$box xMin] / 1000.0 - $macro_halo}] $core_left $site_width]
    set left [on_grid [expr {[$box xMin] / 1000.0 - $macro_halo - $control_fence_width}] $core_left $site_width]
    set bottom [on_grid [expr {[$box yMax] / 1000.0 - $control_fence_height}] $core_bottom $row_height]
    set top [on_grid [expr {[$box yMax] / 1000.0}] $core_bottom $row_height]
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        if {[regexp $control_regexp [$inst getName] -> inst_column] && $inst_column == $column} {
            $group addInst $inst
            incr fenced
        }
    }
}
puts "fences: $fenced column control registers in [dict size $activation_banks] fences"
