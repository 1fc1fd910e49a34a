name,figure,value
muon_sorter,bench_cycles_per_crossing,2
muon_sorter,bench_latency_cycles,13
muon_sorter,cell_area_um2,4539.54
muon_sorter,core_area_um2,98616.6
muon_sorter,die_area_um2,101197
muon_sorter,excepted_endpoints,828
muon_sorter,exceptions,8
muon_sorter,hold_slack_ns,0.009505
muon_sorter,max_delays_ns,0.924
muon_sorter,period_ns,0.924
muon_sorter,power_mw,141.802
muon_sorter,setup_slack_ns,0.050073
muon_sorter,synth_cells,15471
muon_sorter,timed_endpoints,52018
muon_sorter,wire_length_um,701893
sorter_tile,bench_cycles_per_crossing,2
sorter_tile,bench_latency_cycles,13
sorter_tile,cell_area_um2,3848.23
sorter_tile,core_area_um2,6675.95
sorter_tile,die_area_um2,7035.08
sorter_tile,excepted_endpoints,0
sorter_tile,exceptions,3
sorter_tile,hold_slack_ns,0.007922
sorter_tile,period_ns,0.924
sorter_tile,power_mw,14.7602
sorter_tile,setup_slack_ns,0.016225
sorter_tile,synth_cells,20126
sorter_tile,timed_endpoints,33305
sorter_tile,wire_length_um,185028
