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
