source flow/tcl/load.tcl
set source $::env(REBANKING_SOURCE)
set out $::env(REBANKING_OUT)
file mkdir $out

if {$source ni {final placed}} {
    error "rebanking: no source $source, only final or placed"
}
if {$::env(CORNERS) ne "slow"} {
    error "rebanking: the slow corner alone is timed, not $::env(CORNERS)"
}
load_database $source
set block [ord::get_db_block]

# PARASITICS
if {$source eq "final"} {
    set spef $build/final.spef
    if {![file readable $spef]} {
        error "rebanking: cannot read $spef"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$source eq "final"}]
read_constraints

# BANKS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend banks $inst
    }
}
if {[llength $banks] != 2 * $macro_columns} {
    error "rebanking: [llength $banks] instances of $macro_master in $source.odb, expected [expr {2 * $macro_columns}]"
}

# Worst setup path of a query, as slack in ps and endpoint; a query that finds no path is an error
proc worst_path {label args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        error "rebanking: no setup path for $label"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return [list [format %.1f [expr {[$worst slack] * 1e12}]] [get_full_name [$worst pin]]]
}

proc macro_pins {cell prefix} {
    set found {}
    foreach pin [get_pins -of_objects $cell] {
        if {[regexp "^${prefix}(\\\[\\d+\\\])?\$" [get_property $pin lib_pin_name]]} {
            lappend found $pin
        }
    }
    if {![llength $found]} {
        error "rebanking: [get_full_name $cell] has no pin $prefix"
    }
    return $found
}

set table [open $out/banks.tsv w]
puts $table [join {instance master width_um height_um x_um y_um orientation status read_slack_ps read_endpoint \
    data_slack_ps data_endpoint control_slack_ps control_endpoint} \t]
file delete $out/read_paths.rpt
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [get_cells $name]
    lassign [$inst getLocation] x y

    # Read: C1 from the macro's clock pin through rd_out
    set clock_pin [macro_pins $cell clk]
    set read_pins [macro_pins $cell rd_out]
    lassign [worst_path "$name read" -from $clock_pin -through $read_pins] read_slack read_endpoint
    report_checks -path_delay max -from $clock_pin -through $read_pins -format full_clock_expanded -fields {slew cap} \
        -digits 1 >> $out/read_paths.rpt

    # Fill: write data, then address and enables, which the read side shares
    lassign [worst_path "$name wd_in" -to [macro_pins $cell wd_in]] data_slack data_endpoint
    lassign [worst_path "$name address and enables" \
        -to [concat [macro_pins $cell addr_in] [macro_pins $cell we_in] [macro_pins $cell ce_in]]] \
        control_slack control_endpoint

    puts $table [join [list $name [$master getName] [format %.3f [ord::dbu_to_microns [$master getWidth]]] \
        [format %.3f [ord::dbu_to_microns [$master getHeight]]] [format %.3f [ord::dbu_to_microns $x]] \
        [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient] [$inst getPlacementStatus] \
        $read_slack $read_endpoint $data_slack $data_endpoint $control_slack $control_endpoint] \t]
    puts "rebanking: $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient], read $read_slack ps\
        ($read_endpoint), write data $data_slack ps, address and enables $control_slack ps"
}
close $table
puts "rebanking: [llength $banks] banks written to $out/banks.tsv"
