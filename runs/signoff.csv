name,figure,value
muon_sorter,bench_cycles_per_crossing,2
muon_sorter,bench_latency_cycles,13
muon_sorter,cell_area_um2,4368.43
muon_sorter,core_area_um2,110076
muon_sorter,die_area_um2,112787
muon_sorter,excepted_endpoints,684
muon_sorter,exceptions,8
muon_sorter,hold_slack_ns,0.009182
muon_sorter,max_delays_ns,0.924
muon_sorter,period_ns,0.924
muon_sorter,power_mw,155.61
muon_sorter,setup_slack_ns,0.052601
muon_sorter,synth_cells,15280
muon_sorter,timed_endpoints,51874
muon_sorter,wire_length_um,724227
muon_sorter_eco,bench_cycles_per_crossing,2
muon_sorter_eco,bench_latency_cycles,13
muon_sorter_eco,cell_area_um2,4410.61
muon_sorter_eco,core_area_um2,110076
muon_sorter_eco,die_area_um2,112787
muon_sorter_eco,excepted_endpoints,828
muon_sorter_eco,exceptions,8
muon_sorter_eco,hold_slack_ns,0.009171
muon_sorter_eco,max_delays_ns,0.924
muon_sorter_eco,period_ns,0.924
muon_sorter_eco,power_mw,155.683
muon_sorter_eco,setup_slack_ns,0.033697
muon_sorter_eco,synth_cells,15478
muon_sorter_eco,timed_endpoints,52018
muon_sorter_eco,wire_length_um,744114
sorter_tile,bench_cycles_per_crossing,2
sorter_tile,bench_latency_cycles,13
sorter_tile,cell_area_um2,4336.33
sorter_tile,core_area_um2,7738.16
sorter_tile,die_area_um2,8124.36
sorter_tile,excepted_endpoints,0
sorter_tile,exceptions,2
sorter_tile,hold_slack_ns,0.008447
sorter_tile,period_ns,0.924
sorter_tile,power_mw,17.0838
sorter_tile,setup_slack_ns,0.017283
sorter_tile,synth_cells,25429
sorter_tile,timed_endpoints,32920
sorter_tile,wire_length_um,216749
