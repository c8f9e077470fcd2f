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

# A cell that repair or the tree adds joins no fence, so the legalizer would move it out of the PE it serves. Each
# such cell placed inside a fence whose loads all lie in that fence joins it, chains of buffers included. A cell
# placed outside stays out: buffers along a long wire into a PE would otherwise be packed into its fence, up to
# 130 um from where repair put them, and leave the wire unbuffered.
proc inside_region {inst region} {
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc join_fences {} {
    set block [ord::get_db_block]
    if {![llength [$block getGroups]]} {
        return
    }
    set joined 0
    set pass_joined 1
    while {$pass_joined} {
        set pass_joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
            set group NULL
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} {
                    set group NULL
                    break
                }
                foreach load [$net getITerms] {
                    if {[$load getInst] eq $inst} continue
                    set load_group [[$load getInst] getGroup]
                    if {$load_group eq "NULL" || ($group ne "NULL" && $load_group ne $group)} {
                        set group NULL
                        break
                    }
                    set group $load_group
                    incr loads
                }
                if {$group eq "NULL"} break
            }
            if {$group ne "NULL" && $loads && [inside_region $inst [$group getRegion]]} {
                $group addInst $inst
                incr joined
                incr pass_joined
            }
        }
    }
    puts "join_fences: $joined cells joined the fence of their loads"
}
