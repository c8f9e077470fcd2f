source $level/bumps.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# pdngen counts a stripe offset from the core edge to the first VDD strap's centre line
proc stripe_offset {centre origin pitch} {
    set offset [expr {fmod($centre - $origin, $pitch)}]
    return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

proc pin_centre {block name axis} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {$axis eq "x"} {
        return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRIP STRAPS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch \
    -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 AND M7 STRAPS
# Straps of both nets fall midway between neighbouring pins, ten pin pitches apart, so no pin's track is covered
set m6_pitch [expr {10 * $west_pin_pitch}]
set m6_centre [expr {[pin_centre $block hclk y] + $west_pin_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch \
    -offset [stripe_offset $m6_centre $core_y $m6_pitch]
set m7_pitch [expr {10 * $south_pin_pitch}]
set m7_centre [expr {[pin_centre $block clk x] + $south_pin_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
    -offset [stripe_offset $m7_centre $core_x $m7_pitch]
# pdngen's default V6 arrays stand 34 nm apart, and the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# M8 AND M9 MESH
# The mesh repeats eight times per bump pitch and puts three straps of the pad's own net under every pad
set bumps [bump_sites $die_width $die_height]
lassign [lindex $bumps 0] first_net first_x first_y
set spacing [expr {$upper_pitch / 2 - $upper_width}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $spacing -pitch $upper_pitch \
    -offset [stripe_offset [upper_strap_centre VDD $first_y 0] $core_y $upper_pitch]
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $spacing -pitch $upper_pitch \
    -offset [stripe_offset [upper_strap_centre VDD $first_x 0] $core_x $upper_pitch]
add_pdn_connect -grid core -layers {M7 M8}
# Denser V8 arrays break the GDS's wire checks
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The top's M6 straps land on the tiles' M5 supply straps
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo [lrepeat 4 $grid_halo]
add_pdn_connect -grid tiles -layers {M5 M6}

# PADS
# Each bump is a 16 um pad on the M9 straps of its net and is the net's pin there. The strap under a pad is split
# into three boxes, since a drop analysis feeds a pin at the centre of each of its boxes.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setSpecial
}
foreach site $bumps {
    lassign $site net x y
    set bpin [odb::dbBPin_create [$block findBTerm $net]]
    foreach strap [pad_straps $net $first_x $x $y] {
        lassign [lmap value $strap {ord::microns_to_dbu $value}] left bottom right top
        set step [expr {($top - $bottom) / $feeds_per_strap}]
        for {set feed 1} {$feed <= $feeds_per_strap} {incr feed} {
            set upper [expr {$feed == $feeds_per_strap ? $top : $bottom + $feed * $step}]
            odb::dbBox_create $bpin $m9 $left [expr {$bottom + ($feed - 1) * $step}] $right $upper
        }
    }
    $bpin setPlacementStatus FIRM
}
