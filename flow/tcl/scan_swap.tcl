# SCAN FLOPS
# swapMaster refuses a master with other pins, so each flop is rebuilt in place as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base flavour]} continue
    if {![dict exists $scan_map $base]} continue
    set name [$inst getName]
    $inst rename "${name}.noscan"
    set scan [odb::dbInst_create $block [$db findMaster "[dict get $scan_map $base]_$flavour"] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"

# Flops without a scan twin, such as those with an asynchronous clear, stay as they are
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        puts "scan_swap: [$inst getName] stays $master"
    }
}
