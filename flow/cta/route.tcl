source flow/tcl/load.tcl
source $level/backend.tcl
load_database global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
# Passes of this detailed route, whose wires only the ECO's extraction reads
set route_passes 2
# The guides come with the database from global routing. This route serves the ECO's extraction alone: the ECO
# routes every net again from the guides, and sign-off reads its route. So it ends after route_passes passes with
# the violations left, which the report lists; the second clean build's full route had 9,772 violations after its
# first pass, 1,214 after its second and none after 2 hours 48 minutes.
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter [expr {$route_passes - 1}]
set input [open $build/route_drc.rpt]
puts "route: [regexp -all -line {^violation type} [read $input]] violations left after $route_passes passes"
close $input
check_antennas -report_file $build/antennas.log
free_port_names
write_db $build/routed.odb
