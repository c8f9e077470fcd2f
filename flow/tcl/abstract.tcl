source flow/tcl/load.tcl
set source $::env(ABSTRACT_SOURCE)
set view $::env(ABSTRACT_VIEW)
load_database $source
set views $build/abstract
file mkdir $views

# LEF
# Every layer the tile uses is blocked whole: the top crosses the tiles on M6 and M7 only, and a placed tile has no
# signal wires yet to block
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
} else {
    if {$::env(CORNERS) ne $view} {
        error "abstract: the $view view needs its corner alone, not $::env(CORNERS)"
    }

    # CONSTRAINTS
    # scan_en stays free, so that the view has the shift arcs too
    set ::env(TILE_ABSTRACT) 1
    set ::scan_enable_free 1
    set ::clock_tree_built [expr {$source ne "placed"}]
    read_sdc $::env(SDC_FILE)

    # PARASITICS
    if {[info exists ::env(ABSTRACT_SPEF)]} {
        read_spef $::env(ABSTRACT_SPEF)
    } elseif {$source eq "placed"} {
        estimate_parasitics -placement
    } else {
        error "abstract: $source.odb needs its extracted parasitics in ABSTRACT_SPEF"
    }

    # TIMING MODEL
    set lib $views/$::env(DESIGN_NAME)_$view.lib
    write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) $lib

    # IDEAL CLOCKS
    # Before the tree, write_timing_model still times the clock through the unbuffered gated nets and writes that as
    # the tile's insertion delay, which a top with ideal clocks takes off every clock-to-output arc. The arcs were
    # timed with ideal clocks, so the insertion delay is set to zero to match them.
    if {!$::clock_tree_built} {
        set file [open $lib]
        set text [read $file]
        close $file
        set pattern {(timing_type : (?:min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[-0-9.]+}
        append pattern {("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[-0-9.]+}
        set count [regsub -all $pattern $text {\10.00000\20.00000} text]
        if {$count != 2} {
            error "abstract: found $count clock tree paths in $lib, expected a min and a max"
        }
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
    }
}
