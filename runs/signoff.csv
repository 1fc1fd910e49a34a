name,figure,value
muon_sorter,bench_cycles_per_crossing,2
muon_sorter,bench_latency_cycles,13
muon_sorter,cell_area_um2,4839.15
muon_sorter,core_area_um2,98616.6
muon_sorter,die_area_um2,101197
muon_sorter,excepted_endpoints,828
muon_sorter,exceptions,9
muon_sorter,hold_slack_ns,0.008928
muon_sorter,max_delays_ns,0.924
muon_sorter,period_ns,0.924
muon_sorter,power_mw,135.871
muon_sorter,setup_slack_ns,0.037433
muon_sorter,synth_cells,15827
muon_sorter,timed_endpoints,52474
muon_sorter,wire_length_um,722608
sorter_tile,bench_cycles_per_crossing,2
sorter_tile,bench_latency_cycles,13
sorter_tile,cell_area_um2,3829.25
sorter_tile,core_area_um2,6684
sorter_tile,die_area_um2,7043.36
sorter_tile,excepted_endpoints,0
sorter_tile,exceptions,3
sorter_tile,hold_slack_ns,0.008926
sorter_tile,period_ns,0.924
sorter_tile,power_mw,13.5643
sorter_tile,setup_slack_ns,0.016356
sorter_tile,synth_cells,19790
sorter_tile,timed_endpoints,33585
sorter_tile,wire_length_um,181441
