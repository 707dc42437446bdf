name,figure,value
telesto_wau,bench_round_trip_cycles,9
telesto_wau,bench_workload_cycles,7779
telesto_wau,bench_workload_results,4096
telesto_wau,cell_area_um2,2304.5
telesto_wau,core_area_um2,84575.1
telesto_wau,cycles_per_result,1.89917
telesto_wau,die_area_um2,84640
telesto_wau,excepted_endpoints,564
telesto_wau,exceptions,18
telesto_wau,hold_slack_ns,0.009018
telesto_wau,max_delays_ns,10.889
telesto_wau,period_ns,0.889
telesto_wau,power_mw,103.476
telesto_wau,setup_slack_ns,0.045268
telesto_wau,synth_cells,9381
telesto_wau,timed_endpoints,17590
telesto_wau,wire_length_um,189843
telesto_wau_1g25,bench_round_trip_cycles,9
telesto_wau_1g25,bench_workload_cycles,7779
telesto_wau_1g25,bench_workload_results,4096
telesto_wau_1g25,cell_area_um2,2244.3
telesto_wau_1g25,core_area_um2,84575.1
telesto_wau_1g25,cycles_per_result,1.89917
telesto_wau_1g25,die_area_um2,84640
telesto_wau_1g25,excepted_endpoints,564
telesto_wau_1g25,exceptions,18
telesto_wau_1g25,hold_slack_ns,0.010512
telesto_wau_1g25,max_delays_ns,10.8
telesto_wau_1g25,period_ns,0.8
telesto_wau_1g25,power_mw,107.293
telesto_wau_1g25,setup_slack_ns,0.02797
telesto_wau_1g25,synth_cells,9253
telesto_wau_1g25,timed_endpoints,17590
telesto_wau_1g25,wire_length_um,183869
wau_bank,cell_area_um2,866.271
wau_bank,core_area_um2,6253.42
wau_bank,die_area_um2,12789
wau_bank,excepted_endpoints,870
wau_bank,exceptions,18
wau_bank,hold_slack_ns,0.006461
wau_bank,max_delays_ns,2.1778
wau_bank,period_ns,0.889
wau_bank,power_mw,21.2777
wau_bank,setup_slack_ns,0.02174
wau_bank,synth_cells,5126
wau_bank,timed_endpoints,5730
wau_bank,wire_length_um,129533
wau_bank_1g25,cell_area_um2,882.775
wau_bank_1g25,core_area_um2,6253.42
wau_bank_1g25,die_area_um2,12789
wau_bank_1g25,excepted_endpoints,870
wau_bank_1g25,exceptions,18
wau_bank_1g25,hold_slack_ns,0.009161
wau_bank_1g25,max_delays_ns,2.16
wau_bank_1g25,period_ns,0.8
wau_bank_1g25,power_mw,21.8565
wau_bank_1g25,setup_slack_ns,0.01898
wau_bank_1g25,synth_cells,5282
wau_bank_1g25,timed_endpoints,5730
wau_bank_1g25,wire_length_um,130838
wau_query,bench_round_trip_cycles,9
wau_query,bench_workload_cycles,7779
wau_query,bench_workload_results,4096
wau_query,cell_area_um2,4186.81
wau_query,core_area_um2,8455.82
wau_query,die_area_um2,8468
wau_query,excepted_endpoints,0
wau_query,exceptions,2
wau_query,hold_slack_ns,0.007886
wau_query,period_ns,0.889
wau_query,power_mw,13.1961
wau_query,setup_slack_ns,0.018046
wau_query,synth_cells,24426
wau_query,timed_endpoints,20492
wau_query,wire_length_um,176866
wau_query_1g25,bench_round_trip_cycles,9
wau_query_1g25,bench_workload_cycles,7779
wau_query_1g25,bench_workload_results,4096
wau_query_1g25,cell_area_um2,4208.58
wau_query_1g25,core_area_um2,8455.82
wau_query_1g25,die_area_um2,8468
wau_query_1g25,excepted_endpoints,0
wau_query_1g25,exceptions,2
wau_query_1g25,hold_slack_ns,0.007704
wau_query_1g25,period_ns,0.8
wau_query_1g25,power_mw,14.2713
wau_query_1g25,setup_slack_ns,0.021631
wau_query_1g25,synth_cells,24639
wau_query_1g25,timed_endpoints,20492
wau_query_1g25,wire_length_um,165441
