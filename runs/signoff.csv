name,figure,value
btb,bench_latency_cycles,2
btb,bench_lookup_rate_pct,100
btb,cell_area_um2,5344.71
btb,core_area_um2,24931.1
btb,die_area_um2,26314
btb,excepted_endpoints,382
btb,exceptions,8
btb,hold_slack_ns,0.006063
btb,max_delays_ns,11.687
btb,period_ns,1.067
btb,power_mw,72.6363
btb,setup_slack_ns,0.022509
btb,synth_cells,26683
btb,timed_endpoints,34794
btb,wire_length_um,385030
btb_b0,bench_latency_cycles,2
btb_b0,bench_lookup_rate_pct,100
btb_b0,cell_area_um2,5363.03
btb_b0,core_area_um2,24931.1
btb_b0,die_area_um2,26314
btb_b0,excepted_endpoints,378
btb_b0,exceptions,7
btb_b0,hold_slack_ns,0.005876
btb_b0,max_delays_ns,11.067
btb_b0,period_ns,1.067
btb_b0,power_mw,72.6673
btb_b0,setup_slack_ns,0.027007
btb_b0,synth_cells,27185
btb_b0,timed_endpoints,34854
btb_b0,wire_length_um,386961
btb_c0,bench_latency_cycles,2
btb_c0,bench_lookup_rate_pct,100
btb_c0,cell_area_um2,5281.14
btb_c0,core_area_um2,24931.1
btb_c0,die_area_um2,26314
btb_c0,excepted_endpoints,378
btb_c0,exceptions,7
btb_c0,hold_slack_ns,0.00841
btb_c0,max_delays_ns,10.9375
btb_c0,period_ns,0.9375
btb_c0,power_mw,82.41
btb_c0,setup_slack_ns,0.068859
btb_c0,synth_cells,26769
btb_c0,timed_endpoints,34854
btb_c0,wire_length_um,422754
btb_d0,bench_latency_cycles,2
btb_d0,bench_lookup_rate_pct,100
btb_d0,cell_area_um2,5401.26
btb_d0,core_area_um2,24931.1
btb_d0,die_area_um2,26314
btb_d0,excepted_endpoints,386
btb_d0,exceptions,7
btb_d0,hold_slack_ns,0.006135
btb_d0,max_delays_ns,10.9375
btb_d0,period_ns,0.9375
btb_d0,power_mw,82.7772
btb_d0,setup_slack_ns,0.048519
btb_d0,synth_cells,26769
btb_d0,timed_endpoints,35088
btb_d0,wire_length_um,425545
btb_d1,bench_latency_cycles,2
btb_d1,bench_lookup_rate_pct,100
btb_d1,cell_area_um2,5401.26
btb_d1,core_area_um2,24931.1
btb_d1,die_area_um2,26314
btb_d1,excepted_endpoints,390
btb_d1,exceptions,7
btb_d1,hold_slack_ns,0.006151
btb_d1,max_delays_ns,10.9375
btb_d1,period_ns,0.9375
btb_d1,power_mw,82.7776
btb_d1,setup_slack_ns,0.048519
btb_d1,synth_cells,27303
btb_d1,timed_endpoints,35094
btb_d1,wire_length_um,425781
btb_e0,bench_latency_cycles,2
btb_e0,bench_lookup_rate_pct,100
btb_e0,cell_area_um2,5557.41
btb_e0,core_area_um2,22069.2
btb_e0,die_area_um2,23371.9
btb_e0,excepted_endpoints,392
btb_e0,exceptions,7
btb_e0,hold_slack_ns,0.008284
btb_e0,max_delays_ns,10.9375
btb_e0,period_ns,0.9375
btb_e0,power_mw,82.4455
btb_e0,setup_slack_ns,0.036778
btb_e0,synth_cells,27727
btb_e0,timed_endpoints,34526
btb_e0,wire_length_um,440921
btb_eco1,bench_latency_cycles,2
btb_eco1,bench_lookup_rate_pct,100
btb_eco1,cell_area_um2,5359.16
btb_eco1,core_area_um2,24931.1
btb_eco1,die_area_um2,26314
btb_eco1,excepted_endpoints,372
btb_eco1,exceptions,7
btb_eco1,hold_slack_ns,0.006063
btb_eco1,max_delays_ns,11.067
btb_eco1,period_ns,1.067
btb_eco1,power_mw,72.662
btb_eco1,setup_slack_ns,0.045492
btb_eco1,synth_cells,27099
btb_eco1,timed_endpoints,34839
btb_eco1,wire_length_um,386834
btb_f0,bench_latency_cycles,2
btb_f0,bench_lookup_rate_pct,100
btb_f0,cell_area_um2,3514.35
btb_f0,core_area_um2,12135.2
btb_f0,die_area_um2,13105.7
btb_f0,excepted_endpoints,392
btb_f0,exceptions,7
btb_f0,hold_slack_ns,0.004643
btb_f0,max_delays_ns,10.9375
btb_f0,period_ns,0.9375
btb_f0,power_mw,54.217
btb_f0,setup_slack_ns,0.048153
btb_f0,synth_cells,18125
btb_f0,timed_endpoints,23622
btb_f0,wire_length_um,216342
btb_f1,bench_latency_cycles,2
btb_f1,bench_lookup_rate_pct,100
btb_f1,cell_area_um2,3570.85
btb_f1,core_area_um2,12135.2
btb_f1,die_area_um2,13105.7
btb_f1,excepted_endpoints,392
btb_f1,exceptions,7
btb_f1,hold_slack_ns,0.007126
btb_f1,max_delays_ns,10.9375
btb_f1,period_ns,0.9375
btb_f1,power_mw,54.1077
btb_f1,setup_slack_ns,0.039548
btb_f1,synth_cells,18678
btb_f1,timed_endpoints,23350
btb_f1,wire_length_um,221415
