name,figure,value
dmap,bench_cycles,925525
dmap,bench_latency_slack_cycles,5
dmap,bench_mpixels_per_s,1351.4
dmap,bench_power_from_ns,620937
dmap,bench_power_to_ns,654237
dmap,cell_area_um2,8838.76
dmap,core_area_um2,84657.3
dmap,die_area_um2,87344.7
dmap,excepted_endpoints,346
dmap,exceptions,18
dmap,hold_slack_ns,0.011873
dmap,max_delays_ns,0.74
dmap,period_ns,0.74
dmap,power_mw,134.625
dmap,setup_slack_ns,0.03042
dmap,synth_cells,49872
dmap,timed_endpoints,40414
dmap,wire_length_um,627810
