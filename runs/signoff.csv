name,figure,value
grk_tile,bench_chain_cycles,1024
grk_tile,bench_latency_cycles,44
grk_tile,bench_traffic_from_ns,40112
grk_tile,bench_traffic_to_ns,54450
grk_tile,cell_area_um2,3637.3
grk_tile,core_area_um2,5621.93
grk_tile,die_area_um2,5697.22
grk_tile,excepted_endpoints,0
grk_tile,exceptions,2
grk_tile,hold_slack_ns,0.003429
grk_tile,period_ns,1
grk_tile,power_mw,4.26893
grk_tile,setup_slack_ns,0.076947
grk_tile,synth_cells,25098
grk_tile,timed_endpoints,9974
grk_tile,wire_length_um,89196.1
grk_top,bench_chain_cycles,1024
grk_top,bench_latency_cycles,44
grk_top,bench_traffic_from_ns,40112
grk_top,bench_traffic_to_ns,54450
grk_top,cell_area_um2,18234.1
grk_top,core_area_um2,146747
grk_top,die_area_um2,147160
grk_top,excepted_endpoints,2856
grk_top,exceptions,10
grk_top,hold_slack_ns,-0.0154
grk_top,max_delays_ns,1
grk_top,period_ns,1
grk_top,power_mw,160.904
grk_top,setup_slack_ns,-0.185997
grk_top,synth_cells,95818
grk_top,timed_endpoints,92014
grk_top,wire_length_um,1.96587e+06
