# The top ECO's parasitics on the placed tile, once on a good input and once on a bad one. A stand-in for the
# extracted routed.spef is the placement estimate at the platform's RC. Good: two nets take estimates at the RC of
# M6 and M7 and every other net the stand-in's, so both have wires. Bad: the stand-in without those two nets is read
# alone, and the wire check must stop on the first.
source flow/tcl/load.tcl
load_database placed
read_constraints
source flow/cta/eco_parasitics.tcl
set build $::env(LEVEL_BUILD)/eco_parasitics_case
file mkdir $build
set long_net_layers {M6 M7}
set block [ord::get_db_block]
set long {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 4 && [llength $long] < 2} {
        lappend long [$net getName]
    }
}
if {[llength $long] != 2} {
    error "case: no two signal nets found"
}
estimate_parasitics -placement -spef_file $build/standin.spef
file rename -force $build/standin_[lindex $::env(CORNERS) 0].spef $build/routed.spef

read_parasitics $long
puts "case: good input passed, [join $long {, }]"

set corner [lindex $::env(CORNERS) 0]
read_spef -corner $corner $build/eco_kept.spef
if {[catch {check_wires $corner $long $build/eco_kept.spef} message]} {
    puts "case: bad input stopped: $message"
} else {
    puts "case: bad input passed"
}
