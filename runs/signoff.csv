name,figure,value
che_tile,bench_credit_cycles,39
che_tile,bench_estimates_per_kcycle,16000
che_tile,bench_latency_cycles,16
che_tile,bench_steady_end_ns,9795
che_tile,bench_steady_start_ns,1316
che_tile,cell_area_um2,2366.03
che_tile,core_area_um2,3690.56
che_tile,die_area_um2,3822.95
che_tile,excepted_endpoints,0
che_tile,exceptions,2
che_tile,hold_slack_ns,0.014799
che_tile,period_ns,1
che_tile,power_mw,7.94944
che_tile,setup_slack_ns,0.054178
che_tile,synth_cells,13323
che_tile,timed_endpoints,12212
che_tile,wire_length_um,47045.3
