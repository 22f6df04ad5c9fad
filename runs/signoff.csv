name,figure,value
dmap,bench_cycles,925768
dmap,bench_latency_slack_cycles,5
dmap,bench_mpixels_per_s,1351.4
dmap,bench_power_from_ns,620937
dmap,bench_power_to_ns,654237
dmap,cell_area_um2,9217.67
dmap,core_area_um2,84657.3
dmap,die_area_um2,87344.7
dmap,excepted_endpoints,346
dmap,exceptions,18
dmap,hold_slack_ns,0.011678
dmap,max_delays_ns,0.74
dmap,period_ns,0.74
dmap,power_mw,98.2716
dmap,setup_slack_ns,0.037334
dmap,synth_cells,49276
dmap,timed_endpoints,39469
dmap,wire_length_um,725573
dmap-checksum,bench_cycles,925768
dmap-checksum,bench_latency_slack_cycles,5
dmap-checksum,bench_mpixels_per_s,1351.4
dmap-checksum,bench_power_from_ns,620937
dmap-checksum,bench_power_to_ns,654237
dmap-checksum,cell_area_um2,8963.35
dmap-checksum,core_area_um2,84657.3
dmap-checksum,die_area_um2,87344.7
dmap-checksum,excepted_endpoints,346
dmap-checksum,exceptions,18
dmap-checksum,hold_slack_ns,0.011844
dmap-checksum,max_delays_ns,0.74
dmap-checksum,period_ns,0.74
dmap-checksum,power_mw,134.827
dmap-checksum,setup_slack_ns,0.022869
dmap-checksum,synth_cells,49069
dmap-checksum,timed_endpoints,40808
dmap-checksum,wire_length_um,660963
dmap-frame-done,bench_cycles,925768
dmap-frame-done,bench_latency_slack_cycles,5
dmap-frame-done,bench_mpixels_per_s,1351.4
dmap-frame-done,bench_power_from_ns,620937
dmap-frame-done,bench_power_to_ns,654237
dmap-frame-done,cell_area_um2,9246.58
dmap-frame-done,core_area_um2,84657.3
dmap-frame-done,die_area_um2,87344.7
dmap-frame-done,excepted_endpoints,346
dmap-frame-done,exceptions,18
dmap-frame-done,hold_slack_ns,0.009932
dmap-frame-done,max_delays_ns,0.74
dmap-frame-done,period_ns,0.74
dmap-frame-done,power_mw,98.135
dmap-frame-done,setup_slack_ns,0.021166
dmap-frame-done,synth_cells,49276
dmap-frame-done,timed_endpoints,39467
dmap-frame-done,wire_length_um,651428
dmap_taps4,bench_cycles,909308
dmap_taps4,bench_latency_slack_cycles,11
dmap_taps4,bench_mpixels_per_s,1351.4
dmap_taps4,bench_power_from_ns,608758
dmap_taps4,bench_power_to_ns,653158
dmap_taps4,cell_area_um2,5907.04
dmap_taps4,core_area_um2,44099.3
dmap_taps4,die_area_um2,49314.5
dmap_taps4,excepted_endpoints,346
dmap_taps4,exceptions,18
dmap_taps4,hold_slack_ns,0.013037
dmap_taps4,max_delays_ns,0.74
dmap_taps4,period_ns,0.74
dmap_taps4,power_mw,75.7201
dmap_taps4,setup_slack_ns,0.055771
dmap_taps4,synth_cells,31803
dmap_taps4,timed_endpoints,26899
dmap_taps4,wire_length_um,437404
