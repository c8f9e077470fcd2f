# Usage: openroad -gui -no_init -no_splash scripts/layout_picture.tcl with PICTURE_ODB and PICTURE_PNG set
read_db $::env(PICTURE_ODB)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]
set pixels [expr {$width > 300 ? 1800 : 1200}]
save_image -area [list 0 0 $width $height] -width $pixels $::env(PICTURE_PNG)
exit
