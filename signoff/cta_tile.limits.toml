kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_tile_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 23450
