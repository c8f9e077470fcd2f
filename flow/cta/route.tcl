source flow/tcl/load.tcl
source $level/backend.tcl
load_database global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
# The guides come with the database from global routing
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/antennas.log
free_port_names
write_db $build/routed.odb
