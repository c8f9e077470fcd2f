read_db $::env(DB)
set block [ord::get_db_block]
set scale [expr {2.0 * [$block getDbUnitsPerMicron]}]

# FEED POINTS
# One feed point at the centre of every pad box, in the form of the sign-off configuration's [power] table
set stream [open $::env(SOURCES) w]
puts $stream "\[power\]"
puts $stream "# Feed points at the bump pads, written by flow/cta/sources.tcl from the power grid's pad pins"
foreach net {VDD VSS} {
    puts $stream "sources.$net = \["
    foreach bpin [[$block findBTerm $net] getBPins] {
        set points {}
        foreach box [$bpin getBoxes] {
            lappend points [format {["%s", %.3f, %.3f]} [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / $scale}] [expr {([$box yMin] + [$box yMax]) / $scale}]]
        }
        foreach {first second third} $points {
            puts $stream "    [join [lsearch -all -inline -not -exact [list $first $second $third] {}] {, }],"
        }
    }
    puts $stream "\]"
}
close $stream
