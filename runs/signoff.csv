name,figure,value
xpdr,bench_loop_latency_cycles,26
xpdr,bench_score_cycles_per_link,256
xpdr,bench_score_fill_cycles,48
xpdr,bench_turnaround_adc_cycles,15
xpdr,bench_workload_cycles,44840
xpdr,cell_area_um2,1.25728e+06
xpdr,core_area_um2,3.36154e+06
xpdr,die_area_um2,6.53482e+06
xpdr,excepted_endpoints,17524
xpdr,exceptions,24
xpdr,hold_slack_ns,0.124203
xpdr,max_delays_ns,73
xpdr,period_ns,8.695
xpdr,power_mw,36.1529
xpdr,setup_slack_ns,0.623829
xpdr,synth_cells,55553
xpdr,timed_endpoints,88543
xpdr,wire_length_um,5.25789e+06
xpdr_125,bench_loop_latency_cycles,26
xpdr_125,bench_score_cycles_per_link,256
xpdr_125,bench_score_fill_cycles,48
xpdr_125,bench_turnaround_adc_cycles,15
xpdr_125,bench_workload_cycles,48307
xpdr_125,cell_area_um2,1.27323e+06
xpdr_125,core_area_um2,3.36154e+06
xpdr_125,die_area_um2,6.53482e+06
xpdr_125,excepted_endpoints,18072
xpdr_125,exceptions,26
xpdr_125,hold_slack_ns,0.138077
xpdr_125,max_delays_ns,97
xpdr_125,period_ns,8
xpdr_125,power_mw,37.5282
xpdr_125,setup_slack_ns,0.206429
xpdr_125,synth_cells,56821
xpdr_125,timed_endpoints,89050
xpdr_125,wire_length_um,5.51663e+06
xpdr_4link,bench_loop_latency_cycles,26
xpdr_4link,bench_score_cycles_per_link,256
xpdr_4link,bench_score_fill_cycles,48
xpdr_4link,bench_turnaround_adc_cycles,15
xpdr_4link,bench_workload_cycles,49825
xpdr_4link,cell_area_um2,1.5715e+06
xpdr_4link,core_area_um2,4.05785e+06
xpdr_4link,die_area_um2,7.49275e+06
xpdr_4link,excepted_endpoints,21294
xpdr_4link,exceptions,25
xpdr_4link,hold_slack_ns,0.121471
xpdr_4link,max_delays_ns,90.39
xpdr_4link,period_ns,8.695
xpdr_4link,power_mw,38.2153
xpdr_4link,setup_slack_ns,0.473508
xpdr_4link,synth_cells,68351
xpdr_4link,timed_endpoints,108483
xpdr_4link,wire_length_um,6.86966e+06
xpdr_eco1,bench_loop_latency_cycles,26
xpdr_eco1,bench_score_cycles_per_link,256
xpdr_eco1,bench_score_fill_cycles,48
xpdr_eco1,bench_turnaround_adc_cycles,15
xpdr_eco1,bench_workload_cycles,44840
xpdr_eco1,cell_area_um2,1.24784e+06
xpdr_eco1,core_area_um2,3.36154e+06
xpdr_eco1,die_area_um2,6.53482e+06
xpdr_eco1,excepted_endpoints,17586
xpdr_eco1,exceptions,24
xpdr_eco1,hold_slack_ns,0.070077
xpdr_eco1,max_delays_ns,73
xpdr_eco1,period_ns,8.695
xpdr_eco1,power_mw,34.8811
xpdr_eco1,setup_slack_ns,0.590056
xpdr_eco1,synth_cells,55890
xpdr_eco1,timed_endpoints,88822
xpdr_eco1,wire_length_um,5.30387e+06
xpdr_eco2,bench_loop_latency_cycles,26
xpdr_eco2,bench_score_cycles_per_link,256
xpdr_eco2,bench_score_fill_cycles,48
xpdr_eco2,bench_turnaround_adc_cycles,15
xpdr_eco2,bench_workload_cycles,44840
xpdr_eco2,cell_area_um2,1.24784e+06
xpdr_eco2,core_area_um2,3.36154e+06
xpdr_eco2,die_area_um2,6.53482e+06
xpdr_eco2,excepted_endpoints,17586
xpdr_eco2,exceptions,24
xpdr_eco2,hold_slack_ns,0.070077
xpdr_eco2,max_delays_ns,73
xpdr_eco2,period_ns,8.695
xpdr_eco2,power_mw,34.8816
xpdr_eco2,setup_slack_ns,0.58469
xpdr_eco2,synth_cells,56005
xpdr_eco2,timed_endpoints,88822
xpdr_eco2,wire_length_um,5.3051e+06
