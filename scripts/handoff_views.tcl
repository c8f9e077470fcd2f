set view $::env(HANDOFF_VIEW)
set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "handoff: $::env(HANDOFF_DB) holds [$block getName], not $design"
}

# NETLISTS
# A master with supply pins alone (fill, tap, decap, endcap) is physical only
if {$view eq "netlist"} {
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals && ![$master isBlock]} {
            lappend physical [$master getName]
        }
    }
    puts "handoff: physical only: [join [lsort $physical] {, }]"
    write_verilog -include_pwr_gnd $out/${design}_physical.v
    write_verilog -remove_cells $physical $out/$design.v

# PARASITICS
# Each corner in a session of its own. The kit's extraction rules hold one model, so the corners' files hold the same
# parasitics.
} elseif {[regexp {^spef_(\w+)$} $view -> corner]} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
    write_spef $out/${design}_$corner.spef
} else {
    error "handoff: no view $view"
}
