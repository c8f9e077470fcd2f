set liberty_files $::env(MACRO_INPUTS_LIBERTY)
set netlist $::env(MACRO_INPUTS_NETLIST)
set sdc_files $::env(MACRO_INPUTS_SDC)
# The constraints set a variable named budget of their own
set macro_budget $::env(MACRO_INPUTS_BUDGET)
set out $::env(MACRO_INPUTS_OUT)
set label "check_macro_inputs:"

source [file join [file dirname [info script]] check_common.tcl]

file mkdir $out

# DESIGN
read_netlist_design $liberty_files $netlist cta_tile $sdc_files

set ::env(SIGNOFF_MODE) func
set unparsed [read_logged constraints {
    foreach file $sdc_files {
        read_sdc $file
    }
}]
judge [expr {[llength $unparsed] == 0}] constraints "[llength $unparsed] warnings or errors in reading the\
    constraints [lrange $unparsed 0 2]"

# MACRO PINS
# A macro launches only its read word, so the paths from its clock pin are those of the read word. (OpenSTA 3.1
# crashed on -through the 512 read word pins.)
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $macros] != 8} {
    stop "[llength $macros] macros of fakeram_256x64 found, 8 expected"
}
set read_words {}
set macro_clocks {}
set inputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk"} {
            lappend macro_clocks $pin
        } elseif {[string match {rd_out*} $name]} {
            lappend read_words $pin
        } elseif {[string match {addr_in*} $name] || $name in {ce_in we_in}} {
            lappend inputs $pin
        }
    }
}
if {[llength $macro_clocks] != 8 || [llength $read_words] != 8 * 64 || [llength $inputs] != 8 * 10} {
    stop "[llength $macro_clocks] clock, [llength $read_words] read word and [llength $inputs] address and enable pins\
        found, 8, 512 and 80 expected"
}

proc worst {paths} {
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set report [open $out/macro_inputs.rpt w]
# A search frees the paths of the one before it, so each is read at once
set all [worst [find_timing_paths -to $inputs -path_delay max -group_path_count 1]]
set from_words [worst [find_timing_paths -from $macro_clocks -to $inputs -path_delay max -group_path_count 1]]
if {![llength $all]} {
    stop "no timed path to the macros' address and enable pins"
}
lassign $all slack start end
puts $report [format "worst path to the address and enable pins: %.1f ps, %s to %s" $slack $start $end]
judge 1 all [format "worst setup slack %.1f ps, from %s to %s" $slack $start $end]
if {[llength $from_words]} {
    lassign $from_words slack start end
    puts $report [format "worst path from a read word: %.1f ps, %s to %s" $slack $start $end]
    report_checks -path_delay max -from $macro_clocks -to $inputs -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 > $out/read_word_path.rpt
    judge [expr {$slack >= $macro_budget}] read_words [format "worst setup slack from a read word %.1f ps, budget %.1f ps\
        (%s to %s)" $slack $macro_budget $start $end]
} else {
    puts $report "no path from a read word"
    judge 1 read_words "no timed path from a macro's read word to an address or enable pin"
}
close $report

if {$failures} {
    puts "$label FAIL, $failures items failed"
    exit 1
}
puts "$label PASS"
