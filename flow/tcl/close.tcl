source flow/tcl/load.tcl
source $level/backend.tcl
set source $::env(CLOSE_SOURCE)
load_database $source

# PARASITICS
# The route's own extraction, which the next repair round reads too. The database is not written again, since
# extraction drops the router's patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$source.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/$source.spef
}
set ::clock_tree_built 1
read_constraints

# TIMING
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "close: %s as extracted, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance pins over their limits" \
    $source $setup $hold $slew $capacitance]
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

set met [expr {$setup >= 0.0 && $hold >= 0.0 && $slew == 0 && $capacitance == 0}]
set file [open $build/$source.status w]
puts $file [expr {$met ? "met" : "missed"}]
close $file
