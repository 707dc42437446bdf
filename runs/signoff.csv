name,figure,value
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
