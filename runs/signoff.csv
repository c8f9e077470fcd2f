name,figure,value
cta_tile,bench_tile_latency_cycles,6
cta_tile,cell_area_um2,7093.32
cta_tile,core_area_um2,22592
cta_tile,die_area_um2,23409.7
cta_tile,excepted_endpoints,0
cta_tile,exceptions,1
cta_tile,hold_slack_ns,-0.015938
cta_tile,period_ns,1
cta_tile,power_mw,54.3373
cta_tile,setup_slack_ns,-0.04685
cta_tile,synth_cells,46940
cta_tile,timed_endpoints,21178
cta_tile,wire_length_um,346705
