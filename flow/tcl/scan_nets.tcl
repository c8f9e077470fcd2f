proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $pin connect $net
    }
    return $net
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# The RTL drives scan_out low: its tie cells and buffers go once the port leaves them
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} return
        if {[$pin isOutputSignal]} {
            lappend drivers [$pin getInst]
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} return
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

# A flop's domain is the port at the root of its clock, through clock gates and buffers
proc clock_root {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
