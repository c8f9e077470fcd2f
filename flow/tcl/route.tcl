source flow/tcl/load.tcl
source $level/backend.tcl
load_database cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

# Read again on the routed wires, since the port budgets count from the register nearest the mean clock arrival
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_design -max_wire_length $route_max_wire_length
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
# Hold is repaired by the ECO on the extracted wires. On global routes, which detour the macros' clock branch around
# the macro rows, 471 endpoints at the macros' write data missed hold by up to 57 ps, on paths with over 500 ps of
# setup slack, and hold repair placed about 780 buffers there in an hour without ending; the same flow's extracted
# tile had missed hold by 1.8 ps.
# Global routing runs whole again: after setup repair alone the incremental run ended congested (GRT-0116), where
# the first whole run had no overflow.
join_fences
detailed_placement
global_route -congestion_report_file $build/congestion_timing.rpt

global_connect
check_placement -verbose
write_guides $build/route.guide
free_port_names
write_db $build/global_route.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/antennas.log
free_port_names
write_db $build/routed.odb
