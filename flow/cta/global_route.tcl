source flow/tcl/load.tcl
source $level/backend.tcl
source $level/clocks.tcl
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $repair_setup_margin \
    -max_buffer_percent $max_hold_buffer_percent

# Hold buffers at the far end of long nets break the slew limit
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_timing.rpt

global_connect
check_placement -verbose
write_guides $build/route.guide
free_port_names
write_db $build/global_route.odb

# REPORTS
estimate_parasitics -global_routing
report_clock_balance
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 5 -corner [lindex $::env(CORNERS) 0] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -corner [lindex $::env(CORNERS) 1] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
