# Procedures shared by the read-back sessions of the hand-off views, flat timing and the own timing checks, in
# OpenSTA or OpenROAD. A caller sets label and out first.
set in_openroad [expr {[info commands ::ord::get_db] ne ""}]

set failures 0
proc judge {ok item message} {
    global failures label
    puts "$label [expr {$ok ? "PASS" : "FAIL"}] $item: $message"
    if {!$ok} {
        incr failures
    }
}

proc stop {message} {
    global label
    puts "$label FAIL, $message"
    exit 1
}

# Messages of the readers go to a log of their own, so that every warning is judged. Returns the warnings and errors.
proc read_logged {name script} {
    global out in_openroad
    set log $out/$name.log
    if {$in_openroad} {
        utl::teeStringBegin
        set code [catch {uplevel 1 $script} message]
        set text [utl::teeStringEnd]
        set file [open $log w]
        puts -nonewline $file $text
        close $file
        set pattern {^\[(WARNING|ERROR|CRITICAL)}
    } else {
        log_begin $log
        set code [catch {uplevel 1 $script} message]
        log_end
        set file [open $log]
        set text [read $file]
        close $file
        set pattern {^(Warning|Error)}
    }
    if {$code} {
        stop "$name: $message"
    }
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp $pattern $line]} {
            lappend lines $line
        }
    }
    return $lines
}

# Whether the net of a driver, named as a pin or a port, has a load at a leaf cell or a port. A driver without a load
# needs no parasitics (dummy clock loads, unread inputs, outputs left open). A name that is neither counts as loaded,
# so that it stays among the unannotated drivers.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set port [get_ports -quiet $name]
        if {[llength $port] == 0} {
            return 1
        }
        set pin [sta::get_port_pin $port]
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $pins finish
    return [expr {$loads > 0}]
}

# Reads the Liberty files and a netlist, links top and judges the readers' warnings. Every file must be readable.
proc read_netlist_design {liberty_files netlist top sdc_files} {
    foreach file [concat $liberty_files [list $netlist] $sdc_files] {
        if {![file readable $file] || [file size $file] == 0} {
            stop "cannot read $file"
        }
    }
    # The kit's Liberty files hold timing groups on output pins, which the reader skips (1212)
    suppress_msg 1212
    set unparsed [read_logged design {
        foreach file $liberty_files {
            read_liberty $file
        }
        read_verilog $netlist
        link_design $top
    }]
    judge [expr {[llength $unparsed] == 0}] inputs "[llength $unparsed] warnings or errors in reading the design\
        [lrange $unparsed 0 2]"
}
