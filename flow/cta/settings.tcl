# FLOORPLAN
set channel_width 10.0
set strip_height 30.0
set edge_margin 10.0
# Four rows and twenty sites between die and core keep the outer rails off the die edge
set core_inset 1.08
set row_halo 1.0
set tile_master cta_tile
set tile_regexp {u_tile_(\d+)$}
set tile_columns 4
set tap_distance 25
set max_channel_width 12.0
set max_strip_utilization 0.60

# PINS
set south_pin_layer M7
set south_pin_pitch 1.024
set west_pin_layer M6
set west_pin_pitch 0.512
set pin_length 0.4

# POWER GRID
# Strip straps stop closer to a tile than its rows do, so they cross the outermost rails
set grid_halo 0.5
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m7_width 0.544
set upper_width 1.4
set upper_pitch 5.0

# BUMPS
set bump_pitch 40.0
set pad_size 16.0
set feeds_per_strap 3

# SCAN
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 9
set scan_core_chains 8
set scan_core_clock clk
set scan_fabric_clock hclk
set scan_last_tile u_tile_7
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_never_last {*_sync*first_stage*}
set scan_exempt {u_reset_sync/clear_stage*}
# The core reset, which shift mode times as an input of clk
set core_reset_port rst_n

# PLACEMENT
set place_density 0.5
# The constraints bound rst_n's path through the synchronizer's clear to fill_ready and drain_valid to 550 ps. Placed
# beside its other loads in the strip, the fill_ready gate took that path 260 um east and back (675 ps in the sixth
# clean build), so each port's gate is fixed beside its pin (flow/cta/fences.tcl)
set port_gates {fill_ready drain_valid}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
# Repair leaves 20 ps for legalization, which moves the long port paths most
set setup_margin 20.0
# Global placement leaves some cells over a tile, and legalization moves them by more than half its height
set max_displacement {1000 400}
set legalized_repair 1
set hold_margin 0.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# ECO
# Repair on the routed top sees each net's extracted slew and capacitance, and buffers to 20% under the limit
set eco_slew_margin 20
# The full route after repair reads setup and hold lower than repair's estimate: in the sixth clean build +11.1 ps
# setup and +3.1 ps hold on the estimate, -6.6 ps and -6.6 ps (at SS, tile drain_data into the pair registers) routed,
# apart from the rst_n path that repair could not mend
set eco_setup_margin 20.0
set eco_hold_margin 12.0
# Nets whose detailed route is longer than this in um, and runs over long_net_low_length on M2 and M3, are routed
# again on the upper layers, whose resistance is a third of M2's and M3's
set long_net_length 150
set long_net_low_length 50
set long_net_layers {M6 M7}
# Masters that differ only in this suffix are Vt flavours of one layout
set vt_suffix {_(L|R|SL)$}
# Detailed routes of the ECO: each after the first runs with the nets of DRT-1231's pins unrouted
set eco_route_attempts 4
