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
