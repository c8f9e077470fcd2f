name,figure,value
cta,bench_products_per_cycle,224.58
cta,bench_step_cycles_max,5
cta,cell_area_um2,3724.62
cta,core_area_um2,233299
cta,die_area_um2,235537
cta,excepted_endpoints,314
cta,exceptions,7
cta,hold_slack_ns,-0.001036
cta,max_delays_ns,1
cta,period_ns,1
cta,power_mw,449.812
cta,setup_slack_ns,-0.042196
cta,synth_cells,14895
cta,timed_endpoints,23905
cta,wire_length_um,561635
cta_tile,bench_tile_latency_cycles,6
cta_tile,cell_area_um2,7113.51
cta_tile,core_area_um2,22592
cta_tile,die_area_um2,23409.7
cta_tile,excepted_endpoints,0
cta_tile,exceptions,1
cta_tile,hold_slack_ns,0.007414
cta_tile,period_ns,1
cta_tile,power_mw,54.873
cta_tile,setup_slack_ns,-0.02344
cta_tile,synth_cells,46940
cta_tile,timed_endpoints,21456
cta_tile,wire_length_um,381398
