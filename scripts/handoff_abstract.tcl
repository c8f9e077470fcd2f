source flow/tcl/load.tcl
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
load_database final

# LEF
# Every layer that the level uses is blocked whole, so the chip's router stays off the level
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    exit
}

if {$::env(CORNERS) ne $view} {
    error "handoff: the $view view needs its corner alone, not $::env(CORNERS)"
}

# PARASITICS
read_spef $out/${design}_$view.spef

# CONSTRAINTS
# On the wires, with scan_en free so that the view has the shift arcs too
set ::scan_enable_free 1
set ::clock_tree_built 1

# The top's SDC sets drivers and loads with no switch to leave them out, as TILE_ABSTRACT does for the tile's, and
# write_timing_model would count them into the input and output arcs, to which the parent adds its own. Both commands
# do nothing while the SDC is read.
rename ::set_driving_cell ::handoff_set_driving_cell
rename ::set_load ::handoff_set_load
proc ::set_driving_cell {args} {
    puts "handoff: set_driving_cell skipped on [llength [lindex $args end]] ports"
}
proc ::set_load {args} {
    puts "handoff: set_load skipped on [llength [lindex $args end]] ports"
}
read_sdc $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::set_load {}
rename ::handoff_set_driving_cell ::set_driving_cell
rename ::handoff_set_load ::set_load

# TIMING MODEL
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
