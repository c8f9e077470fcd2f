# CLOCK TREE
# Groups of at most 48 registers for each gate or ungated root, none across a bank, and within 25 um from 16
# registers on. Leaves of 16 within 12 um, branches of 12 gates within 40 um, one column buffer for each macro
# column. A gate's size is its leaf count.
set clock_port clk
set clock_buffer BUFx12_ASAP7_75t_L
set clock_group_size 48
set clock_group_span 25.0
set clock_part_min 8
set clock_cluster_size 16
set clock_cluster_diameter 12.0
set clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set trunk_fanout 12
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_span 40.0
set trunk_root_offset 3.0
# The platform's clock wire estimate is 51 ohm/um, while the tree runs on M4 and M5 at about 19
set clock_wire_layer M5
set min_clock_layer M4
# Macro clock pins stay off the tree builder's macro tree and get a branch from the register tree's trunk, with a
# buffer for each column of macros and a root this far below them
set macro_clock_pins {fakeram_256x64 clk}
set macro_column_width 10.0
set macro_trunk_offset 3.0

# REPAIR
# Routing lengthened SRAM address nets by about 20 ps after repair at global route, and cost fast-corner hold a
# few ps. Hold inside the tile also reads a few ps better than in flat timing at the top.
set repair_setup_margin 10.0
set hold_margin 10.0

# ROUTING
# Routed nets across the fenced PE array came out up to 60% longer than their placement estimate (157 um against
# 98 um), so repair at global route splits every wire over 100 um
set route_max_wire_length 100
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}

# FILL
# Each flavour needs fill of its own implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
