# MACRO COLUMNS
# Column c holds weight bank c above activation bank c, flush with the north core edge, with the cell channel on
# its west side where the macro pins are
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / 1000.0}]
set core_width [expr {[$core_box dx] / 1000.0}]
set core_top [expr {[$core_box yMax] / 1000.0}]
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / 1000.0}]
set macro_height [expr {[$macro getHeight] / 1000.0}]
set column_pitch [expr {$core_width / $macro_columns}]
if {$column_pitch - $macro_width < $macro_channel} {
    error "macros: a column of [format %.3f $column_pitch] um leaves less than $macro_channel um of channel"
}

set placed 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $macro} continue
    set name [$inst getName]
    if {[regexp $weight_bank_regexp $name -> column]} {
        set y [expr {$core_top - $macro_height}]
    } elseif {[regexp $activation_bank_regexp $name -> column]} {
        set y [expr {$core_top - 2 * $macro_height - $macro_row_gap}]
    } else {
        error "macros: $name is neither a weight nor an activation bank"
    }
    set x [expr {floor(($core_left + ($column + 1) * $column_pitch - $macro_width) / $site_width) * $site_width}]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    incr placed
}
if {$placed != 2 * $macro_columns} {
    error "macros: placed $placed banks, expected [expr {2 * $macro_columns}]"
}
