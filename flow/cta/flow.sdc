# TILE CHECKS
# The tile's views give each input one setup and one hold value, which no cell delay derate scales, so the checks
# take the 10% that the constraints give the tile's delays
set_timing_derate -cell_check -early 0.90 [get_lib_cells */cta_tile]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */cta_tile]
