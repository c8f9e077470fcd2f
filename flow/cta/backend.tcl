# CLOCK TREE
set core_clock clk
set clock_buffer BUFx12_ASAP7_75t_L
# The tree builder clusters the gates' copies and the free registers' band buffers in groups of at most this many,
# spanning at most this many um along the strip
set clock_cluster_size 20
set clock_cluster_diameter 40
# The platform's clock wire estimate is 51 ohm/um, while the top's tree runs on M4 to M7 at 12 to 20
set clock_wire_layer M5
set min_clock_layer M4
set tile_clock_pin clk
set clock_gate_pattern ICG*
set clock_gate_input CLK
set clock_gate_output GCLK
# A clock gate is cloned until each copy drives at most this many registers over at most this width in um, and every
# copy is the stronger gate. The free registers are split into bands by the same limits.
set clock_gate_cell ICGx4_ASAP7_75t_L
set gate_max_fanout 24
set gate_max_span 40.0
set gate_cluster_size 8
set gate_cluster_diameter 60.0
# The tile's Liberty view of each corner, which holds its clock insertion delay
set tile_views {slow SS fast FF}
set tile_buffer BUFx16f_ASAP7_75t_L
# Stops of the tiles' trunk up the middle channel, in um above the clk pin
set trunk_stops {6.0 90.0}
# The tiles' branch and the register tree are balanced at this corner
set balance_corner slow
set max_delay_buffers 24
# ps from the register mean beyond which a group of port registers is trimmed, at either corner
set port_trim 20.0
set max_trim_rounds 3
# The last delay buffer takes the size from this list that trims the balance best
set trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# REPAIR
set repair_setup_margin 10.0
set repair_hold_margin 10.0
# After the tree's repair, global routing leaves a few hundred endpoints inside that margin, many on paths that also
# miss setup. Repair there takes them to zero only, since to the margin it took over 20 minutes for eight buffers.
set route_hold_margin 0.0
# um of the longest wire that repair leaves unbuffered after hold repair
set route_max_wire_length 150
# Scan paths between neighbouring flops take most of the hold buffers, more than the default 20% of the cells
set max_hold_buffer_percent 50
# Hold buffers of the last resort after repair at global route: ps that one adds at the fast corner, and the most
# that one endpoint takes
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffer_delay 12.0
set max_hold_chain 5

# ROUTING
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.1 M7 0.1}

# FILL
# Each flavour needs fill of its own implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
