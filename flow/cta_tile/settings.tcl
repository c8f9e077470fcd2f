# FLOORPLAN
# The die is the specification's outline, frozen at RTL freeze (die area at most 23,450 um2), and utilization at the
# floorplan follows from the cells. Sized from the cells at 55%, one site column more of them took the die to
# 23,451 um2 in the eighth clean build.
set die_size {151.578 154.44}
# The core's origin and height (151.2 um) are whole steps of 2.16 um (eight rows, 45 M4 tracks), so that macros flush
# with the top edge keep their pins on track
set core_margin {left 1.08 bottom 2.16 right 1.08 top 1.08}
set macro_master fakeram_256x64
set macro_columns 4
set macro_channel 14.0
set macro_row_gap 2.016
set macro_halo 2.0
set weight_bank_regexp {u_wgt_store\D*(\d)}
set activation_bank_regexp {u_act_store\D*(\d)}
set tap_distance 25
set pin_layer M3
set pin_size {0.018 0.5}
set control_pins {
    rst_n cmd_valid cmd_first cmd_last cmd_act_addr cmd_wgt_addr cmd_ready
    fill_valid fill_store fill_addr fill_ready
    clk
    drain_valid drain_beat drain_ready busy scan_en scan_in scan_out
}

# SCAN
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_never_last {}

# PLACEMENT
set place_density 0.62
# PE fences: one per PE under its window's activation bank, a band for each filter row, a strip kept for the port
# registers along the south edge and gaps for the buffers shared between PEs
set pe_regexp {^window_column\\?\[(\d)\\?\]\.filter_row\\?\[(\d)\\?\]\.u_pe/}
set pe_rows 4
set pe_port_strip 6.0
set pe_fence_gap 1.0
# Column control fences: each column's step registers, beside the top of its activation bank's pins
set control_regexp {^u_ctrl/bank_column\\?\[(\d)\\?\]\.}
set control_fence_width 4.32
set control_fence_height 2.16
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set setup_margin 0.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
