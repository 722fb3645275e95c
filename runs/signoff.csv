name,figure,value
che_tile,bench_credit_cycles,39
che_tile,bench_estimates_per_kcycle,16000
che_tile,bench_latency_cycles,16
che_tile,bench_steady_end_ns,9813
che_tile,bench_steady_start_ns,1334
che_tile,cell_area_um2,2395.99
che_tile,core_area_um2,3789.63
che_tile,die_area_um2,3923.77
che_tile,excepted_endpoints,0
che_tile,exceptions,2
che_tile,hold_slack_ns,0.013472
che_tile,period_ns,1
che_tile,power_mw,8.08678
che_tile,setup_slack_ns,0.050945
che_tile,synth_cells,13596
che_tile,timed_endpoints,12516
che_tile,wire_length_um,47162.7
che_top,bench_credit_cycles,39
che_top,bench_estimates_per_kcycle,16000
che_top,bench_latency_cycles,16
che_top,bench_steady_end_ns,9813
che_top,bench_steady_start_ns,1334
che_top,cell_area_um2,5179.12
che_top,core_area_um2,117027
che_top,die_area_um2,117027
che_top,excepted_endpoints,472
che_top,exceptions,17
che_top,hold_slack_ns,0.00948
che_top,max_delays_ns,1
che_top,multicycles,19
che_top,period_ns,1
che_top,power_mw,172.274
che_top,setup_slack_ns,0.037989
che_top,synth_cells,18986
che_top,timed_endpoints,28800
che_top,wire_length_um,491005
che_top_eco1,bench_credit_cycles,39
che_top_eco1,bench_estimates_per_kcycle,16000
che_top_eco1,bench_latency_cycles,16
che_top_eco1,bench_steady_end_ns,9813
che_top_eco1,bench_steady_start_ns,1334
che_top_eco1,cell_area_um2,5228.72
che_top_eco1,core_area_um2,117027
che_top_eco1,die_area_um2,117027
che_top_eco1,excepted_endpoints,472
che_top_eco1,exceptions,17
che_top_eco1,hold_slack_ns,0.00948
che_top_eco1,max_delays_ns,1
che_top_eco1,multicycles,19
che_top_eco1,period_ns,1
che_top_eco1,power_mw,172.379
che_top_eco1,setup_slack_ns,0.037921
che_top_eco1,synth_cells,19019
che_top_eco1,timed_endpoints,28800
che_top_eco1,wire_length_um,492350
che_top_eco2,bench_credit_cycles,39
che_top_eco2,bench_estimates_per_kcycle,16000
che_top_eco2,bench_latency_cycles,16
che_top_eco2,bench_steady_end_ns,9813
che_top_eco2,bench_steady_start_ns,1334
che_top_eco2,cell_area_um2,5234.67
che_top_eco2,core_area_um2,117027
che_top_eco2,die_area_um2,117027
che_top_eco2,excepted_endpoints,476
che_top_eco2,exceptions,17
che_top_eco2,hold_slack_ns,0.009584
che_top_eco2,max_delays_ns,1
che_top_eco2,multicycles,19
che_top_eco2,period_ns,1
che_top_eco2,power_mw,172.386
che_top_eco2,setup_slack_ns,0.040032
che_top_eco2,synth_cells,18969
che_top_eco2,timed_endpoints,28820
che_top_eco2,wire_length_um,493444
