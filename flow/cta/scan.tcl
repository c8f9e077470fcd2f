source flow/tcl/load.tcl
load_database pdn
source flow/tcl/scan_nets.tcl
set block [ord::get_db_block]

# PLACEMENT FOR STITCHING
# The pins take part, so that the chains, which hold the flops where they are stitched, leave the port registers
# near their pins
global_placement -density $place_density

# CLOCK DOMAINS
set domains [dict create $scan_core_clock {} $scan_fabric_clock {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_ASAP7_75t_\w+$} $master -> base] || $base ni [dict values $scan_map]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "scan: [$inst getName] is clocked from '$root', which no chain serves"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan: [llength [dict get $domains $scan_core_clock]] $scan_core_clock flops,\
    [llength [dict get $domains $scan_fabric_clock]] $scan_fabric_clock flops"

# A chain must neither begin nor end on a synchronizer's first stage: the nearest other flop takes its place
proc is_first_stage {inst} {
    global scan_never_last
    foreach pattern $scan_never_last {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc clear_ends {order} {
    set last [expr {[llength $order] - 1}]
    foreach {end step} [list 0 1 $last -1] {
        for {set index $end} {$index >= 0 && $index <= $last} {incr index $step} {
            if {![is_first_stage [lindex $order $index]]} break
        }
        if {$index < 0 || $index > $last} {
            error "scan: every flop of a chain is a synchronizer's first stage"
        }
        set held [lindex $order $end]
        lset order $end [lindex $order $index]
        lset order $index $held
    }
    return $order
}

proc stitch {block order first_net out_port} {
    set previous $first_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tied ne "NULL" && $tied ne $first_net} {
        remove_unloaded $tied
    }
}

# CORE CHAINS
# Chain c already runs through the eight tiles, from scan_in[c] to the last tile's scan_out[c], which the RTL wires
# to the port. The strip's core flops go between that pin and the port, in bands of equal count from north to
# south, each run from east to west toward the test pins on the west edge.
set core [lsort -integer -decreasing -index 2 [dict get $domains $scan_core_clock]]
set core_count [llength $core]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set band [lrange $core [expr {$chain * $core_count / $scan_core_chains}] \
        [expr {($chain + 1) * $core_count / $scan_core_chains - 1}]]
    set order [clear_ends [lmap item [lsort -integer -decreasing -index 1 $band] {lindex $item 0}]]

    set out [$block findBTerm "$scan_out_port\[$chain\]"]
    set tile_net [$out getNet]
    set drivers {}
    foreach iterm [$tile_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$drivers ne [list "$scan_last_tile/$scan_out_port\[$chain\]"]} {
        error "scan: $scan_out_port\[$chain\] is driven by '$drivers', not by $scan_last_tile"
    }
    stitch $block $order $tile_net $out
    puts "scan: chain $chain takes [llength $order] strip flops after $scan_last_tile"
}

# FABRIC CHAIN
# Chain 8 runs east along the north half of the fabric flops and back west along the south half, since its input
# pin is north of its output pin
set fabric [lsort -integer -decreasing -index 2 [dict get $domains $scan_fabric_clock]]
set half [expr {[llength $fabric] / 2}]
set order [concat [lsort -integer -index 1 [lrange $fabric 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $fabric $half end]]]
set order [clear_ends [lmap item $order {lindex $item 0}]]
stitch $block $order [port_net $block "$scan_in_port\[$scan_core_chains\]"] \
    [$block findBTerm "$scan_out_port\[$scan_core_chains\]"]
puts "scan: chain $scan_core_chains takes [llength $order] flops"

write_db $build/scan.odb
