set view $::env(HANDOFF_VIEW)
set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_DIR)

# LIBERTY
# The constraints are written on every corner at once, one scene a corner, each with its own Liberty
if {[regexp {^sdc_(\w+)$} $view -> mode]} {
    set corners $::env(HANDOFF_CORNERS)
    define_corners {*}$corners
    # The kit's Liberty has timing groups on some output pins, which the reader drops with warning 1212
    suppress_message STA 1212
    foreach corner $corners {
        foreach file $::env(HANDOFF_LIBERTY_$corner) {
            read_liberty -corner $corner $file
        }
    }
}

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

# CONSTRAINTS
# The mode's SDC is read from the repository's root on a built tree, as for sign-off, and written back with every
# value resolved. Each port budget then counts from the register that at_mean_arrival chose nearest the mean clock
# arrival at all corners, named by -reference_pin, so the file needs neither sign-off's procedures nor the repository.
} elseif {[info exists mode]} {
    source [file join [file dirname [info script]] handoff_figures.tcl]
    foreach corner $corners {
        read_spef -corner $corner $out/${design}_$corner.spef
    }
    unset -nocomplain ::env(TILE_ABSTRACT) ::scan_enable_free ::port_reference_pins
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    set sdc $::env(HANDOFF_SDC)
    read_sdc $sdc
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set keys [array names ::clock_arrival::chosen $clock,*]
        if {[llength $keys] != 1} {
            error "handoff: $sdc chose [llength $keys] registers for the port budgets of $clock, not one"
        }
        puts "handoff: $design $mode: $clock budgets count from [lindex [split [lindex $keys 0] ,] 1]"
    }

    # Timing with the repository's SDC, for the read-back to compare
    set file [open $::env(HANDOFF_FIGURES) w]
    foreach corner $corners {
        dict for {key value} [constraint_figures $corner] {
            puts $file [list $corner $key $value]
        }
    }
    close $file

    set written $out/${design}_$mode.sdc
    write_sdc -no_timestamp $written.tmp
    set file [open $written.tmp]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    file delete $written.tmp

    # A lib-cell derate names the library of one corner, so it is widened to every library that has the cell.
    # Commands repeated for each corner are kept once, and the preset and clear variable goes last with its reason.
    set text [list "# Written by scripts/handoff_views.tcl (view $view) from $sdc, mode $mode, at corners\
        [join $corners {, }]"]
    set seen {}
    set command {}
    foreach line $lines {
        regsub {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
        lappend command $line
        if {[string index $line end] eq "\\"} {
            continue
        }
        if {!([string match "set sta_preset_clear_arcs_enabled *" $line]
                || (![string match "#*" $line] && [dict exists $seen $command]))} {
            dict set seen $command 1
            lappend text {*}$command
        }
        set command {}
    }
    if {$::sta_preset_clear_arcs_enabled} {
        lappend text "# The kit models the synchronizer's clear to QN as a preset arc, which OpenSTA times only with\
            this variable set" "set sta_preset_clear_arcs_enabled 1"
    }
    set file [open $written w]
    puts $file [join $text "\n"]
    close $file
} else {
    error "handoff: no view $view"
}
