set level $::env(FLOW_LEVEL_DIR)
set build $::env(LEVEL_BUILD)
source $level/settings.tcl

# LIBRARIES
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

proc load_database {name} {
    global build
    read_db $build/$name.odb
    source $::env(SET_RC_TCL)
    set_dont_use $::dont_use
}

proc read_constraints {} {
    # Scan enable stays free in the flow, so that shift paths get hold repair
    set ::scan_enable_free 1
    read_sdc $::env(SDC_FILE)

    # scan_en moves only in shift, at a tenth of the func rate: its fanout tree is held to hold alone
    set_false_path -setup -from [get_ports $::scan_enable_port]

    # Constraints of the flow alone, for a level that needs them
    if {[file exists $::level/flow.sdc]} {
        read_sdc $::level/flow.sdc
    }
}

# Repair may give an inner net the name of a port whose own net is another. A written netlist then joins the two,
# so such a net takes a new name before each database is written.
proc free_port_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getNet] eq $net} continue
        set index 0
        while {[$block findNet "${name}_inner$index"] ne "NULL"} {
            incr index
        }
        $net rename "${name}_inner$index"
        incr renamed
    }
    puts "free_port_names: $renamed nets renamed"
}
