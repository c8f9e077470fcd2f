set liberty_files $::env(RESET_LIBERTY)
set netlist $::env(RESET_NETLIST)
set sdc_files $::env(RESET_SDC)
set out $::env(RESET_OUT)
set label "check_reset_paths:"

source [file join [file dirname [info script]] check_common.tcl]

file mkdir $out

# DESIGN
read_netlist_design $liberty_files $netlist cta $sdc_files

# READING
# The flow reads the constraints with scan_en free and its own SDC on top, sign-off in func with scan_en held low.
# Either reading must time rst_n to both port gates and to the registers behind ports_enabled.
set reading $::env(RESET_READING)
if {$reading ni {flow signoff}} {
    stop "no reading $reading"
}
set ::env(SIGNOFF_MODE) func
set ::scan_enable_free [expr {$reading eq "flow"}]
set unparsed [read_logged constraints {
    foreach file $sdc_files {
        read_sdc $file
    }
    if {$reading eq "flow"} {
        set_false_path -setup -from [get_ports scan_en]
    }
}]
judge [expr {[llength $unparsed] == 0}] constraints "[llength $unparsed] warnings or errors in reading the\
    constraints [lrange $unparsed 0 2]"

# PORT GATES
foreach port {fill_ready drain_valid} {
    set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay max]
    set slacks {}
    foreach path $paths {
        lappend slacks [format %.1f [get_property $path slack]]
    }
    judge [expr {[llength $paths] > 0}] "$reading/$port" \
        "[llength $paths] timed paths from rst_n to $port[expr {[llength $paths] ? ", slack [join $slacks {, }] ps" : ""}]"
}

# REGISTERS BEHIND THE PORT GATES
set paths [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
foreach unit {u_fill_route u_drain_collect} {
    set registers 0
    set worst {}
    foreach path $paths {
        if {[string first "$unit/" [get_full_name [get_property $path endpoint]]] != 0} continue
        incr registers
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    judge [expr {$registers > 0}] "$reading/$unit" "$registers timed paths from rst_n into $unit[expr {$registers ?
        ", worst slack [format %.1f $worst] ps" : ""}]"
}

if {$failures} {
    puts "$label $reading: $failures failures"
    exit 1
}
puts "$label $reading: every item passed"
