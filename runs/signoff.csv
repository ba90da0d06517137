name,figure,value
grk_tile,bench_chain_cycles,1024
grk_tile,bench_latency_cycles,43
grk_tile,bench_traffic_from_ns,40104
grk_tile,bench_traffic_to_ns,54442
grk_tile,cell_area_um2,3632.04
grk_tile,core_area_um2,5657.74
grk_tile,die_area_um2,5733.5
grk_tile,excepted_endpoints,0
grk_tile,exceptions,2
grk_tile,hold_slack_ns,0.003982
grk_tile,period_ns,1
grk_tile,power_mw,4.24639
grk_tile,setup_slack_ns,0.089592
grk_tile,synth_cells,25124
grk_tile,timed_endpoints,10014
grk_tile,wire_length_um,89727.4
