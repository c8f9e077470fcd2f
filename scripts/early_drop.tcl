proc fail {message} {
    puts stderr "early_drop: $message"
    exit 1
}

foreach name {EARLY_DROP_STEP EARLY_DROP_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set step $::env(EARLY_DROP_STEP)
set out $::env(EARLY_DROP_DIR)
file mkdir $out

# BUDGET
# Typical corner, as the sign-off drop check. Each active 256x64 macro draws 2 mW, and every bank is read in every
# running cycle. The logic figures are our estimates, derived in the run record.
set supply 0.7
set share_pct 1.6
set macros_per_tile 8
set macro_mw 2.0
set tile_logic_mw 19.0
set top_logic_mw 9.0
set tile_mw [expr {$macros_per_tile * $macro_mw + $tile_logic_mw}]

proc tiles {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cta_tile"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 8} {
        fail "expected 8 tiles, found [llength $found]"
    }
    return $found
}

# SINKS
# A hardened block's current is drawn from one point of each supply pin. To see the top's grid on its own, a second
# model hangs a sink of equal share on every via from the top's M6 down to a tile's M5 supply strap.
if {$step eq "sinks"} {
    read_db $::env(DB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m5 [$tech findLayer M5]
    set library [odb::dbLib_create [ord::get_db] early_drop $tech]
    set side 24
    foreach net {VDD VSS} {
        set master [odb::dbMaster_create $library sink_$net]
        $master setType CORE
        $master setWidth $side
        $master setHeight $side
        set mterm [odb::dbMTerm_create $master $net INOUT [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
        odb::dbBox_create [odb::dbMPin_create $mterm] $m5 0 0 $side $side
        $master setFrozen
        set sink($net) $master
    }

    foreach tile [tiles $block] {
        set box [$tile getBBox]
        regexp {(\d+)\D*$} [$tile getName] -> index
        foreach net {VDD VSS} {
            set count 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia]} continue
                    set via [$shape getBlockVia]
                    set bottom [expr {$via eq "NULL" ? [[$shape getTechVia] getBottomLayer] : [$via getBottomLayer]}]
                    if {[$bottom getName] ne "M5"} continue
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                    set inst [odb::dbInst_create $block $sink($net) "early_drop_${index}_${net}_[incr count]"]
                    $inst setOrigin [expr {$x - $side / 2}] [expr {$y - $side / 2}]
                    $inst setPlacementStatus FIRM
                    [$inst findITerm $net] connect [$block findNet $net]
                }
            }
            if {$count == 0} {
                fail "no $net via reaches the M5 straps of [$tile getName]"
            }
            puts "early_drop: [$tile getName] $net $count sinks"
        }
    }
    write_db $out/sinks.odb
    exit 0
}

# SOLVE
if {$step ne "solve"} {
    fail "no step $step"
}
set model $::env(EARLY_DROP_MODEL)
read_db $::env(DB)
set block [ord::get_db_block]
# The kit's layer resistances are in the units of its Liberty files
read_liberty $::env(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
source $::env(KIT)/setRC.tcl
# The sign-off drop check takes 0.01 for M8 and M9, a little above the extraction rules
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Bump feed points
# The sign-off configuration lists the feed points, and each must be the centre of a pad box of the database
set stream [open $::env(SIGNOFF_CONFIG)]
set config [split [read $stream] "\n"]
close $stream
foreach net {VDD VSS} {
    set first [lsearch -exact $config "sources.$net = \["]
    set last [lsearch -exact -start [expr {$first + 1}] $config "\]"]
    if {$first < 0 || $last < 0} {
        fail "$::env(SIGNOFF_CONFIG) has no sources.$net list"
    }
    set listed {}
    foreach line [lrange $config [expr {$first + 1}] [expr {$last - 1}]] {
        set entries [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $line]
        if {![llength $entries] || [string trim [regsub -all {\["M9", [-0-9.]+, [-0-9.]+\],?} $line ""]] ne ""} {
            fail "unreadable line in sources.$net: $line"
        }
        lappend listed {*}$entries
    }
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fail "the database has no $net pins"
    }
    set centres {}
    set scale [expr {2.0 * [$block getDbUnitsPerMicron]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set centres [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / $scale}] \
                [expr {([$box yMin] + [$box yMax]) / $scale}]] 1
        }
    }
    set points 0
    foreach {all x y} $listed {
        set key [format "%.3f %.3f" $x $y]
        if {![dict exists $centres $key]} {
            fail "the $net feed point ($x, $y) of $::env(SIGNOFF_CONFIG) is not the centre of a pad box"
        }
        dict unset centres $key
        incr points
    }
    if {[dict size $centres]} {
        fail "$::env(SIGNOFF_CONFIG) leaves out [dict size $centres] $net pad boxes, first at [lindex [dict keys $centres] 0]"
    }
    set feeds($net) $points
    set pads($net) [llength [$bterm getBPins]]
}

# Current sources
# The top's logic is spread evenly over the tap cells of the strip between the rows
set tile_list [tiles $block]
set strip_bottom 0
set strip_top [[$block getDieArea] yMax]
foreach tile $tile_list {
    set box [$tile getBBox]
    if {[$tile getOrient] eq "MX"} {
        set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
    } else {
        set strip_top [expr {min($strip_top, [$box yMin])}]
    }
}
set strip_taps {}
set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    if {[string match TAPCELL_* $master] && $y > $strip_bottom && $y < $strip_top} {
        lappend strip_taps [$inst getName]
    } elseif {[string match sink_* $master]} {
        regexp {^early_drop_(\d+)_(VDD|VSS)_} [$inst getName] -> index net
        dict lappend sinks "$index $net" [$inst getName]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}
if {![llength $strip_taps]} {
    fail "no tap cells in the strip"
}
set loads {VDD {} VSS {}}
foreach name $strip_taps {
    set_pdnsim_inst_power -inst $name -power [expr {$top_logic_mw * 1e-3 / [llength $strip_taps]}]
    dict set loads VDD $name 1
    dict set loads VSS $name 1
}
if {$model eq "pins"} {
    foreach tile $tile_list {
        set_pdnsim_inst_power -inst [$tile getName] -power [expr {$tile_mw * 1e-3}]
        dict set loads VDD [$tile getName] 1
        dict set loads VSS [$tile getName] 1
    }
} elseif {$model eq "landings"} {
    if {[dict size $sinks] != 16} {
        fail "the database has sinks for [dict size $sinks] tile supplies, not 16"
    }
    # Each net is solved alone, so every sink carries its tile's whole power
    dict for {key names} $sinks {
        foreach name $names {
            set_pdnsim_inst_power -inst $name -power [expr {$tile_mw * 1e-3 / [llength $names]}]
            dict set loads [lindex $key 1] $name 1
        }
    }
} else {
    fail "no model $model"
}

# Solve
# The worst drop is taken over the instances that draw current in the model
set results {}
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -voltage_file $out/$model.$net.csv
    set stream [open $out/$model.$net.csv]
    gets $stream
    set worst 0.0
    set worst_at ""
    set solved {}
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set instance [string map {\\ {}} $instance]
        if {![dict exists $loads $net $instance]} continue
        dict set solved $instance 1
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at "$instance ($x, $y)"
        }
    }
    close $stream
    set missing [expr {[dict size [dict get $loads $net]] - [dict size $solved]}]
    if {$missing} {
        fail "$missing of the $net loads are missing from the solution"
    }
    lappend results [list $net $worst $worst_at]
}

# Report
set total_mw [expr {8 * $tile_mw + $top_logic_mw}]
set stream [open $out/$model.txt w]
puts $stream "model $model"
puts $stream [format "power %.1f mW (tiles 8 x %.1f mW, top logic %.1f mW over %d strip taps)" \
    $total_mw $tile_mw $top_logic_mw [llength $strip_taps]]
foreach net {VDD VSS} {
    puts $stream [format "feeds %s %d pads, %d points" $net $pads($net) $feeds($net)]
}
set pass 1
foreach result $results {
    lassign $result net worst worst_at
    set pct [expr {100.0 * $worst / $supply}]
    puts $stream [format "drop %s %.2f mV %.3f %% at %s" $net [expr {1e3 * $worst}] $pct $worst_at]
    if {$pct > $share_pct} {
        set pass 0
    }
}
puts $stream [format "share %.1f %%" $share_pct]
close $stream
set stream [open $out/$model.txt]
puts -nonewline [read $stream]
close $stream

# PICTURE
# In a GUI session the drop on the tiles' supply layer is saved as a heat map
if {[gui::enabled]} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    gui::set_heatmap IRDrop Net VDD
    gui::set_heatmap IRDrop Layer M5
    gui::set_heatmap IRDrop rebuild
    set die [$block getDieArea]
    save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
        -width 600 $out/$model.png
}

if {$model eq "landings" && !$pass} {
    fail "the top grid's drop is over its share of $share_pct %"
}
exit 0
