source flow/tcl/load.tcl
load_database pdn
source flow/tcl/scan_nets.tcl
set block [ord::get_db_block]

# PLACEMENT FOR STITCHING
global_placement -density $place_density -skip_io

# CHAINS
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_ASAP7_75t_\w+$} $master -> base] || $base ni [dict values $scan_map]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
puts "scan: $count scan flops in $scan_chains chains"

# Each chain takes a strip of the core: up its west half and back down its east half, to the pins on the south edge
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
    set order [lmap item $order {lindex $item 0}]

    # A chain must not end on a synchronizer's first stage
    foreach pattern $scan_never_last {
        if {[string match $pattern [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }
    }

    set previous [port_net $block "$scan_in_port\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    set out [$block findBTerm "$scan_out_port\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL"} {
        remove_unloaded $tied
    }
    puts "scan: chain $chain has [llength $order] flops"
}

write_db $build/scan.odb
