source flow/tcl/load.tcl
load_database scan
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# FENCES
if {[file exists $level/fences.tcl]} {
    source $level/fences.tcl
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
write_db $build/place_global.odb

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
write_db $build/place_repair.odb

# DETAILED PLACEMENT
# Global placement leaves some cells over a macro, which may stand far from the nearest row
set displacement [expr {[info exists max_displacement] ? [list -max_displacement $max_displacement] : {}}]
join_fences
detailed_placement {*}$displacement

# REPAIR AFTER LEGALIZATION
if {[info exists legalized_repair] && $legalized_repair} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    join_fences
detailed_placement {*}$displacement
}
optimize_mirroring

# Repair buffers join the supplies only through the grid's connection rules
global_connect
check_placement -verbose
free_port_names
write_db $build/placed.odb
write_verilog $build/placed.v

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -corner [lindex $::env(CORNERS) 0] -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
report_design_area
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
puts "place: cells by flavour $flavours"
