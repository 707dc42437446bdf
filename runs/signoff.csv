name,figure,value
telesto_wau,bench_round_trip_cycles,9
telesto_wau,bench_workload_cycles,7779
telesto_wau,bench_workload_results,4096
telesto_wau,cell_area_um2,2435.52
telesto_wau,core_area_um2,84575.1
telesto_wau,cycles_per_result,1.89917
telesto_wau,die_area_um2,84640
telesto_wau,excepted_endpoints,564
telesto_wau,exceptions,18
telesto_wau,hold_slack_ns,0.012781
telesto_wau,max_delays_ns,10.889
telesto_wau,period_ns,0.889
telesto_wau,power_mw,103.897
telesto_wau,setup_slack_ns,0.063602
telesto_wau,synth_cells,9381
telesto_wau,timed_endpoints,17590
telesto_wau,wire_length_um,180210
wau_bank,cell_area_um2,902.152
wau_bank,core_area_um2,6253.42
wau_bank,die_area_um2,12789
wau_bank,excepted_endpoints,870
wau_bank,exceptions,18
wau_bank,hold_slack_ns,0.011865
wau_bank,max_delays_ns,2.1778
wau_bank,period_ns,0.889
wau_bank,power_mw,21.3486
wau_bank,setup_slack_ns,0.024136
wau_bank,synth_cells,5126
wau_bank,timed_endpoints,5730
wau_bank,wire_length_um,133994
wau_query,bench_round_trip_cycles,9
wau_query,bench_workload_cycles,7779
wau_query,bench_workload_results,4096
wau_query,cell_area_um2,4253.58
wau_query,core_area_um2,8455.82
wau_query,die_area_um2,8468
wau_query,excepted_endpoints,0
wau_query,exceptions,2
wau_query,hold_slack_ns,0.007182
wau_query,period_ns,0.889
wau_query,power_mw,13.3636
wau_query,setup_slack_ns,0.012491
wau_query,synth_cells,24426
wau_query,timed_endpoints,20492
wau_query,wire_length_um,170305
