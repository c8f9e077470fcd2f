# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
# The platform's clock wire estimate is 51 ohm/um, while the tree runs on M4 and M5 at about 19
set clock_wire_layer M5
set min_clock_layer M4
# Macro clock pins leave the tree builder's macro tree and join a leaf of the register tree
set macro_clock_pins {fakeram_256x64 clk}
set macro_column_width 10.0
set macro_trunk_offset 3.0

# REPAIR
# Hold inside the tile reads a few ps better than in flat timing at the top
set hold_margin 6.0

# ROUTING
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
