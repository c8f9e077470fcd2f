read_db $::env(PICTURE_ODB)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set block [ord::get_db_block]
set middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set strip_bottom [ord::dbu_to_microns [[[$block findInst u_tile_4] getBBox] yMax]]
set strip_top [ord::dbu_to_microns [[[$block findInst u_tile_0] getBBox] yMin]]
set area [list [expr {$middle - 80}] [expr {$strip_bottom - 25}] [expr {$middle + 80}] [expr {$strip_top + 5}]]
save_image -area $area -width 1800 $::env(PICTURE_PNG)
exit
