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
    # SUPPLY PIECES
    # The top's drop analyses draw a block's current from the middle of each supply pin shape, so each M5 strap is
    # written as pieces of about one M6 pitch of the top. Neighbours overlap by more than an M6 strap is wide, so
    # that every M5 to M6 via array of the top lies whole on one piece.
    set piece_pitch 5.12
    set piece_overlap 0.4
    set block [ord::get_db_block]
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        set pieces 0
        foreach shape $shapes {
            lassign $shape layer left bottom right top
            set count [expr {max(1, round(($top - $bottom) / [ord::microns_to_dbu $piece_pitch]))}]
            set step [expr {($top - $bottom) / $count}]
            set half_overlap [expr {[ord::microns_to_dbu $piece_overlap] / 2}]
            for {set piece 0} {$piece < $count} {incr piece} {
                set low [expr {max($bottom, $bottom + $piece * $step - $half_overlap)}]
                set high [expr {$piece == $count - 1 ? $top : $bottom + ($piece + 1) * $step + $half_overlap}]
                odb::dbBox_create $bpin $layer $left $low $right $high
                incr pieces
            }
        }
        $bpin setPlacementStatus FIRM
        puts "abstract: $net has [llength $shapes] straps in $pieces pieces"
    }

    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
} else {
    if {$::env(CORNERS) ne $view} {
        error "abstract: the $view view needs its corner alone, not $::env(CORNERS)"
    }

    # PARASITICS
    if {[info exists ::env(ABSTRACT_SPEF)]} {
        read_spef $::env(ABSTRACT_SPEF)
    } elseif {$source eq "placed"} {
        estimate_parasitics -placement
    } else {
        error "abstract: $source.odb needs its extracted parasitics in ABSTRACT_SPEF"
    }

    # CONSTRAINTS
    # Read on the wires, since the port budgets count from the register nearest the mean clock arrival at read time
    # scan_en stays free, so that the view has the shift arcs too
    set ::env(TILE_ABSTRACT) 1
    set ::scan_enable_free 1
    set ::clock_tree_built [expr {$source ne "placed"}]
    read_sdc $::env(SDC_FILE)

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
