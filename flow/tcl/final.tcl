source flow/tcl/load.tcl
source $level/backend.tcl
load_database closed
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# DATABASE AND NETLIST
# Written ahead of extraction, which drops the router's patches
free_port_names
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $build/final.v

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/final.spef
}

# CONSTRAINTS
# Read on the extracted wires, since the port budgets count from the register nearest the mean clock arrival
set ::clock_tree_built 1
read_constraints

# REPORTS
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 3 -corner [lindex $::env(CORNERS) 0] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -corner [lindex $::env(CORNERS) 1] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
