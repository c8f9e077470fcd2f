set read $::env(HANDOFF_READ)
set design $::env(HANDOFF_DESIGN)
set views $::env(HANDOFF_DIR)
set out $::env(HANDOFF_OUT)
if {$read eq "timing"} {
    # The constraints run at global level, so the session keeps names of its own
    set read_corner $::env(HANDOFF_CORNER)
    set read_mode $::env(HANDOFF_MODE)
    set label "handoff: $design $read_corner $read_mode:"
} else {
    set label "handoff: $design $read:"
}
set start [clock seconds]

# Every file that the session sources or includes, so that the timing read can show that it needs none of sign-off's
set sourced {}
proc record_source {command operation} {
    lappend ::sourced [lrange $command 0 end]
}
set traced {}
foreach command {::source ::sta::include_file} {
    if {[info commands $command] ne ""} {
        trace add execution $command enter record_source
        lappend traced $command
    }
}

set scripts [file normalize [file dirname [info script]]]
source [file join $scripts check_common.tcl]


proc require {files} {
    foreach file $files {
        if {![file readable $file] || [file size $file] == 0} {
            stop "cannot read $file"
        }
    }
}

# Each reader's messages go to a log of their own, and every warning or error in it is returned

proc judge_inputs {lines {item inputs}} {
    global label
    foreach line [lrange $lines 0 29] {
        puts "$label $line"
    }
    judge [expr {[llength $lines] == 0}] $item "[llength $lines] warnings or errors in reading the views"
}

# Names that one side has and the other lacks, and names whose direction differs
proc compare_ports {ports pins item} {
    set missing {}
    set turned {}
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend turned $name
        }
    }
    set extra {}
    foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} {
            lappend extra $name
        }
    }
    set message "[dict size $pins] pins against [dict size $ports] ports"
    foreach {what names} [list missing $missing "not a port" $extra "other direction" $turned] {
        if {[llength $names]} {
            append message ", $what: [lrange [lsort -dictionary $names] 0 9]"
        }
    }
    judge [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] $item $message
}

file mkdir $out

# LAYOUT
# The block's LEF with the physical netlist, as a parent level reads it
if {$read eq "layout"} {
    if {!$in_openroad} {
        stop "the layout views are read in openroad"
    }
    set lefs [concat $::env(HANDOFF_LEFS) [list $views/$design.lef]]
    set netlist $views/${design}_physical.v
    require [concat $lefs [list $netlist]]

    # No Liberty is read here, so that every master lacks a Liberty cell
    suppress_message ORD 2011
    set unparsed [read_logged lef {
        foreach lef $lefs {
            read_lef $lef
        }
    }]
    lappend unparsed {*}[read_logged netlist {
        read_verilog $netlist
        link_design $design
    }]
    judge_inputs $unparsed

    # MACRO
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        stop "no macro $design in $views/$design.lef"
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    judge [$master isBlock] macro "$design is a [$master getType] of $width by $height um"

    # PINS
    set pins {}
    set bare {}
    foreach mterm [$master getMTerms] {
        dict set pins [$mterm getName] [$mterm getIoType]
        if {![llength [$mterm getMPins]]} {
            lappend bare [$mterm getName]
        }
    }
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
    compare_ports $ports $pins pins
    judge [expr {![llength $bare]}] shapes "[llength $bare] pins without a shape[expr {[llength $bare] ? ": [lrange $bare 0 9]" : ""}]"

    set physical 0
    set instances [[ord::get_db_block] getInsts]
    foreach inst $instances {
        set signals 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        incr physical [expr {!$signals}]
    }
    puts "$label [llength $instances] instances, $physical of them physical only"

# TIMING
# The netlist with Liberty, parasitics and constraints of one corner and mode, as sign-off reads them
} elseif {$read eq "timing"} {
    if {$in_openroad} {
        stop "the timing views are read in sta"
    }
    if {[llength $traced] != 2} {
        stop "only $traced could be traced, not ::source and ::sta::include_file"
    }
    set liberty_files [lmap file $::env(HANDOFF_LIBERTY) {file normalize $file}]
    set views [file normalize $views]
    set out [file normalize $out]
    set figures [file normalize $::env(HANDOFF_FIGURES)]
    set netlist $views/$design.v
    set spef $views/${design}_$read_corner.spef
    set sdc $views/${design}_$read_mode.sdc
    set block_liberty $views/${design}_$read_corner.lib
    if {![llength $liberty_files]} {
        stop "no Liberty file given"
    }
    require [concat $liberty_files [list $netlist $spef $sdc $block_liberty $figures]]
    source [file join $scripts handoff_figures.tcl]

    # The chip reads the SDC in a folder of its own, so the session runs in an empty one, where a path relative to
    # the repository's root finds nothing
    set session $out/session
    file delete -force $session
    file mkdir $session
    cd $session

    # SELF-CONTAINED SDC
    # The file must name no sign-off installation and source nothing
    set file [open $sdc]
    set number 0
    set named {}
    foreach line [split [read $file] "\n"] {
        incr number
        if {[string match "*/opt/signoff*" $line] || [regexp {(^|[\[;\x7b])\s*(source|include_file|read_sdc|load)\s} \
                [string trim $line]]} {
            lappend named "line $number: [string range [string trim $line] 0 79]"
        }
    }
    close $file
    foreach line [lrange $named 0 9] {
        puts "$label $line"
    }
    judge [expr {![llength $named]}] sdc_text "[llength $named] lines in [file tail $sdc] that source a file or\
        name /opt/signoff"

    # The kit's Liberty has timing groups on some output pins, which the reader drops with warning 1212
    suppress_msg 1212
    set unparsed [read_logged liberty {
        foreach file $liberty_files {
            read_liberty $file
        }
    }]
    lappend unparsed {*}[read_logged netlist {
        read_verilog $netlist
        link_design $design
    }]
    lappend unparsed {*}[read_logged parasitics {
        read_spef $spef
    }]
    set before [llength $sourced]
    lappend unparsed {*}[read_logged constraints {
        read_sdc $sdc
    }]
    judge_inputs $unparsed
    puts "$label clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] {, }]"

    # Reading the constraints includes the SDC itself and nothing else, and sign-off's procedures stay undefined
    set extra {}
    foreach command [lrange $sourced $before end] {
        if {![string match *include_file [lindex $command 0]] || [lindex $command 1] ne $sdc} {
            lappend extra $command
        }
    }
    foreach command $sourced {
        if {[string match "*/opt/signoff*" $command]} {
            lappend extra $command
        }
    }
    foreach name {::at_mean_arrival ::mean_clock_arrival} {
        if {[info commands $name] ne ""} {
            lappend extra "$name defined"
        }
    }
    foreach command [lrange [lsort -unique $extra] 0 9] {
        puts "$label sourced: $command"
    }
    judge [expr {![llength $extra]}] sdc_sourced "[llength [lsort -unique $extra]] files sourced beside\
        [file tail $sdc] or sign-off procedures defined"

    # ANNOTATION
    # A driver whose net has no load (an unread input port) needs no parasitics: such drivers are listed apart

    sta::redirect_file_begin $out/annotation.rpt
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set file [open $out/annotation.rpt]
    set counts {}
    set section ""
    set missing {}
    set unloaded {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
            dict set counts $section $count
        } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
            if {$section eq "unannotated" && ![loaded $driver]} {
                lappend unloaded $driver
            } else {
                lappend missing "$driver ($section)"
            }
        } elseif {[string trim $line] ne ""} {
            stop "unparsed line in $out/annotation.rpt: $line"
        }
    }
    close $file
    if {[dict size $counts] != 2} {
        stop "no annotation counts in $out/annotation.rpt"
    }
    if {[llength $unloaded]} {
        puts "$label drivers without a load, not annotated: [join [lrange $unloaded 0 19] {, }]"
    }
    foreach driver [lrange $missing 0 19] {
        puts "$label not annotated: $driver"
    }
    judge [expr {![llength $missing]}] annotation "[llength $missing] drivers not annotated or in part, from\
        [file tail $spef] ([llength $unloaded] without a load set aside)"

    # TIMING AGAINST THE REPOSITORY'S SDC
    # The figures that the writer's session took with constraints/LEVEL.sdc at this corner, against this session's
    # with the written file. A slack may differ by 0.01 ps at most.
    set expected {}
    set file [open $figures]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[catch {lassign $line corner key value}] || [llength $line] != 3 || [llength $key] < 3} {
            stop "unparsed line in $figures: $line"
        }
        if {$corner eq $read_corner} {
            dict set expected $key $value
        }
    }
    close $file
    if {![dict size $expected]} {
        stop "no figures for $read_corner in $figures"
    }
    set found [constraint_figures [lindex [sta::scenes] 0]]
    set differ {}
    dict for {key value} $expected {
        if {![dict exists $found $key]} {
            lappend differ "$key: $value, none here"
            continue
        }
        set here [dict get $found $key]
        if {[string is double -strict $value] && [string is double -strict $here]
                ? abs($value - $here) > 0.01 : $value ne $here} {
            lappend differ "$key: $value, here $here"
        }
    }
    dict for {key value} $found {
        if {![dict exists $expected $key]} {
            lappend differ "$key: none, here $value"
        }
    }
    foreach line [lrange $differ 0 19] {
        puts "$label differs from the repository's SDC: $line"
    }
    judge [expr {![llength $differ]}] sdc_timing "[llength $differ] of [dict size $expected] slacks differ from\
        those of the repository's SDC at $read_corner"

    # BLOCK LIBERTY
    # The parent reads the corner's view of this level once, so it is checked in the first mode alone
    if {$read_mode eq "func"} {
        judge_inputs [read_logged block_liberty {
            read_liberty $block_liberty
        }] block_liberty
        set library [sta::find_liberty ${design}_$read_corner]
        if {$library eq "NULL" || [set cell [$library find_liberty_cell $design]] eq "NULL"} {
            stop "no cell $design in library ${design}_$read_corner of $block_liberty"
        }
        # write_timing_model gives the supply ports plain input pins, which the logical netlist does not have
        set pins {}
        foreach pin [get_lib_pins ${design}_$read_corner/$design/*] {
            if {![$pin is_bus] && ![$pin is_bundle] && ![$pin is_pwr_gnd] && [get_name $pin] ni {VDD VSS}} {
                dict set pins [get_name $pin] [get_property $pin direction]
            }
        }
        set ports {}
        foreach port [get_ports *] {
            dict set ports [get_name $port] [get_property $port direction]
        }
        compare_ports $ports $pins liberty
    }
} else {
    stop "no read-back $read"
}

puts "$label read in [expr {[clock seconds] - $start}] s"
if {$failures} {
    puts "$label FAIL, $failures items"
    exit 1
}
puts "$label PASS"
