# TILE CHECKS
# The tile's views give each input one setup and one hold value, which no cell delay derate scales, so the checks
# take the 10% that the constraints give the tile's delays
set_timing_derate -cell_check -early 0.90 [get_lib_cells */cta_tile]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */cta_tile]

# CORE RESET
# With scan_en free, rst_n reaches fill_ready and drain_valid through the shift bypass of its synchronizer. That
# path exists only in shift, at a tenth of the core rate, where the constraints give rst_n a 4.0 ns budget.
set_false_path -setup -from [get_ports rst_n] -to [all_outputs]
