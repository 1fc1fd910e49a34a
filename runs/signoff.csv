name,figure,value
muon_sorter,bench_cycles_per_crossing,2
muon_sorter,bench_latency_cycles,13
muon_sorter,cell_area_um2,5048.85
muon_sorter,core_area_um2,99368.5
muon_sorter,die_area_um2,101965
muon_sorter,excepted_endpoints,828
muon_sorter,exceptions,9
muon_sorter,hold_slack_ns,0.009668
muon_sorter,max_delays_ns,0.924
muon_sorter,period_ns,0.924
muon_sorter,power_mw,136.893
muon_sorter,setup_slack_ns,0.037907
muon_sorter,synth_cells,15888
muon_sorter,timed_endpoints,52510
muon_sorter,wire_length_um,726118
sorter_tile,bench_cycles_per_crossing,2
sorter_tile,bench_latency_cycles,13
sorter_tile,cell_area_um2,3827.53
sorter_tile,core_area_um2,6684
sorter_tile,die_area_um2,7043.36
sorter_tile,excepted_endpoints,0
sorter_tile,exceptions,3
sorter_tile,hold_slack_ns,0.007464
sorter_tile,period_ns,0.924
sorter_tile,power_mw,13.6392
sorter_tile,setup_slack_ns,0.017643
sorter_tile,synth_cells,19790
sorter_tile,timed_endpoints,33583
sorter_tile,wire_length_um,181920
