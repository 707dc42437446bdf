name,figure,value
telesto_wau,bench_round_trip_cycles,9
telesto_wau,bench_workload_cycles,7779
telesto_wau,bench_workload_results,4096
telesto_wau,cell_area_um2,2616.99
telesto_wau,core_area_um2,84575.1
telesto_wau,cycles_per_result,1.89917
telesto_wau,die_area_um2,84640
telesto_wau,excepted_endpoints,556
telesto_wau,exceptions,18
telesto_wau,hold_slack_ns,0.013282
telesto_wau,max_delays_ns,10.889
telesto_wau,period_ns,0.889
telesto_wau,power_mw,149.024
telesto_wau,setup_slack_ns,0.067173
telesto_wau,synth_cells,9073
telesto_wau,timed_endpoints,17560
telesto_wau,wire_length_um,196846
telesto_wau_eco,bench_round_trip_cycles,9
telesto_wau_eco,bench_workload_cycles,7779
telesto_wau_eco,bench_workload_results,4096
telesto_wau_eco,cell_area_um2,2616.99
telesto_wau_eco,core_area_um2,84575.1
telesto_wau_eco,cycles_per_result,1.89917
telesto_wau_eco,die_area_um2,84640
telesto_wau_eco,excepted_endpoints,564
telesto_wau_eco,exceptions,18
telesto_wau_eco,hold_slack_ns,0.01328
telesto_wau_eco,max_delays_ns,10.889
telesto_wau_eco,period_ns,0.889
telesto_wau_eco,power_mw,149.03
telesto_wau_eco,setup_slack_ns,0.067001
telesto_wau_eco,synth_cells,9155
telesto_wau_eco,timed_endpoints,17568
telesto_wau_eco,wire_length_um,198664
wau_bank,cell_area_um2,934.534
wau_bank,core_area_um2,6253.42
wau_bank,die_area_um2,12789
wau_bank,excepted_endpoints,870
wau_bank,exceptions,18
wau_bank,hold_slack_ns,0.010296
wau_bank,max_delays_ns,2.1778
wau_bank,period_ns,0.889
wau_bank,power_mw,30.6436
wau_bank,setup_slack_ns,0.021323
wau_bank,synth_cells,5140
wau_bank,timed_endpoints,5722
wau_bank,wire_length_um,133558
wau_query,bench_round_trip_cycles,9
wau_query,bench_workload_cycles,7779
wau_query,bench_workload_results,4096
wau_query,cell_area_um2,4231.83
wau_query,core_area_um2,8455.82
wau_query,die_area_um2,8468
wau_query,excepted_endpoints,0
wau_query,exceptions,2
wau_query,hold_slack_ns,0.009132
wau_query,period_ns,0.889
wau_query,power_mw,19.6226
wau_query,setup_slack_ns,0.016547
wau_query,synth_cells,24573
wau_query,timed_endpoints,20354
wau_query,wire_length_um,168265
