name,figure,value
cta,bench_products_per_cycle,224.58
cta,bench_step_cycles_max,5
cta,cell_area_um2,4016.82
cta,core_area_um2,233684
cta,die_area_um2,235925
cta,excepted_endpoints,378
cta,exceptions,7
cta,hold_slack_ns,0.002384
cta,max_delays_ns,1
cta,period_ns,1
cta,power_mw,476.916
cta,setup_slack_ns,-0.015663
cta,synth_cells,14556
cta,timed_endpoints,24125
cta,wire_length_um,649740
cta_tile,bench_tile_latency_cycles,6
cta_tile,cell_area_um2,7595.22
cta_tile,core_area_um2,22632.8
cta_tile,die_area_um2,23451.4
cta_tile,excepted_endpoints,0
cta_tile,exceptions,1
cta_tile,hold_slack_ns,0.006023
cta_tile,period_ns,1
cta_tile,power_mw,58.1254
cta_tile,setup_slack_ns,-0.008641
cta_tile,synth_cells,49016
cta_tile,timed_endpoints,21438
cta_tile,wire_length_um,427648
