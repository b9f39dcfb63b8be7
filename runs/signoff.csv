name,figure,value
btb,bench_latency_cycles,2
btb,bench_lookup_rate_pct,100
btb,cell_area_um2,5329.82
btb,core_area_um2,24931.1
btb,die_area_um2,26314
btb,excepted_endpoints,372
btb,exceptions,7
btb,hold_slack_ns,7.4e-05
btb,max_delays_ns,11.067
btb,period_ns,1.067
btb,power_mw,72.2382
btb,setup_slack_ns,0.056283
btb,synth_cells,26516
btb,timed_endpoints,34735
btb,wire_length_um,397613
