source flow/tcl/load.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $::env(DESIGN_NAME)
source $::env(SET_RC_TCL)
set db [ord::get_db]
set block [ord::get_db_block]

source flow/tcl/scan_swap.tcl

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / 1000.0}]
set left [dict get $core_margin left]
set bottom [dict get $core_margin bottom]
lassign $die_size die_width die_height
set die [list 0 0 $die_width $die_height]
set core [list $left $bottom [expr {$die_width - [dict get $core_margin right]}] \
    [expr {$die_height - [dict get $core_margin top]}]]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die -core_area $core
source $level/macros.tcl
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set core_area [expr {([lindex $core 2] - $left) * ([lindex $core 3] - $bottom)}]
puts [format "floorplan: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.4f" \
    $cell_area $tap_area $macro_area $core_area [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# TRACKS AND PINS
source $::env(MAKE_TRACKS)
source $level/pins.tcl

write_db $build/floorplan.odb
