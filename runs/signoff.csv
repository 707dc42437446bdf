name,figure,value
telesto_wau,bench_round_trip_cycles,9
telesto_wau,bench_workload_cycles,7779
telesto_wau,bench_workload_results,4096
telesto_wau,cell_area_um2,2501.34
telesto_wau,core_area_um2,84575.1
telesto_wau,cycles_per_result,1.89917
telesto_wau,die_area_um2,84640
telesto_wau,excepted_endpoints,548
telesto_wau,exceptions,18
telesto_wau,hold_slack_ns,0.01101
telesto_wau,max_delays_ns,10.889
telesto_wau,period_ns,0.889
telesto_wau,power_mw,82.8623
telesto_wau,setup_slack_ns,0.090084
telesto_wau,synth_cells,9114
telesto_wau,timed_endpoints,17552
telesto_wau,wire_length_um,211833
wau_bank,bench_round_trip_cycles,9
wau_bank,bench_workload_cycles,7779
wau_bank,bench_workload_results,4096
wau_bank,cell_area_um2,914.458
wau_bank,core_area_um2,5812.11
wau_bank,die_area_um2,12354
wau_bank,excepted_endpoints,870
wau_bank,exceptions,18
wau_bank,hold_slack_ns,0.012755
wau_bank,max_delays_ns,2.1778
wau_bank,period_ns,0.889
wau_bank,power_mw,14.601
wau_bank,setup_slack_ns,0.018444
wau_bank,synth_cells,5140
wau_bank,timed_endpoints,5722
wau_bank,wire_length_um,131033
wau_query,bench_round_trip_cycles,9
wau_query,bench_workload_cycles,7779
wau_query,bench_workload_results,4096
wau_query,cell_area_um2,4181.3
wau_query,core_area_um2,8014.92
wau_query,die_area_um2,8030
wau_query,excepted_endpoints,0
wau_query,exceptions,2
wau_query,hold_slack_ns,0.011228
wau_query,period_ns,0.889
wau_query,power_mw,17.4642
wau_query,setup_slack_ns,0.006371
wau_query,synth_cells,24573
wau_query,timed_endpoints,20354
wau_query,wire_length_um,168182
