source flow/tcl/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
load_database $stage
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures 0
proc judge {ok item message} {
    global failures
    if {$ok} {
        puts "check_flow: PASS $item: $message"
    } else {
        puts "check_flow: FAIL $item: $message"
        incr failures
    }
}

# CONSTRAINTS THAT MATCH NOTHING
# Each object query of the SDC is wrapped, so that an empty match without -quiet is counted
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sdc_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
set ::scan_enable_free 1
read_sdc $sdc_file
judge [expr {[llength $unmatched] == 0}] unmatched \
    "[llength $unmatched] queries of [file tail $sdc_file] match nothing [lrange $unmatched 0 4]"

# UNCONSTRAINED ENDPOINTS
judge [check_setup -verbose -unconstrained_endpoints] unconstrained "check_setup on unconstrained endpoints"

# MACROS
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "$name off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
judge [expr {[llength $illegal] == 0}] macros "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 4]"
judge [expr {![catch {check_placement} message]}] placement "check_placement [string range $message 0 200]"

# SUPPLIES
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge [expr {[llength $open_supplies] == 0}] supplies \
    "[llength $open_supplies] supply pins on no supply net [lrange $open_supplies 0 4]"
foreach net {VDD VSS} {
    judge [expr {![catch {check_power_grid -net $net} message]}] grid "check_power_grid $net [string range $message 0 200]"
}

if {$failures} {
    puts "check_flow: $failures failures"
    exit 1
}
puts "check_flow: every item passed"
